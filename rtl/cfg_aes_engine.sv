// ============================================================================
// cfg_aes_engine.sv
// AES-256 block encryption, one round per cycle
// ============================================================================

module cfg_aes_engine (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         start,
  input  logic [255:0] key,
  input  logic [127:0] block_in,
  output logic         ready,
  output logic         done,
  output logic [127:0] block_out
);

  // ==========================================================================
  // Round functions
  // ==========================================================================
  localparam logic [3:0] LAST_ROUND = 4'd14;

  // The S-box is a plain table. ABC maps it to about seven levels of
  // compound gates, where a composite-field S-box needs about sixteen levels
  // of XOR and AND, and the whole round must fit in one cycle.
  localparam logic [2047:0] SBOX_TABLE = {
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic logic [7:0] sbox(input logic [7:0] value);
    return SBOX_TABLE[2047 - 8 * value -: 8];
  endfunction

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [31:0] sub_word(input logic [31:0] word);
    return {sbox(word[31:24]), sbox(word[23:16]), sbox(word[15:8]), sbox(word[7:0])};
  endfunction

  // byte n of a block is bits 127-8n down to 120-8n
  function automatic logic [127:0] sub_shift(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[127 - 8 * (row + 4 * column) -: 8] = sbox(state[127 - 8 * (row + 4 * ((column + row) % 4)) -: 8]);
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] column);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = column[31:24];
    a1 = column[23:16];
    a2 = column[15:8];
    a3 = column[7:0];
    return {xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3)};
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] state);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      result[127 - 32 * column -: 32] = mix_column(state[127 - 32 * column -: 32]);
    end
    return result;
  endfunction

  // Round key r from key r-2 and the last word of key r-1. Even r rotates
  // the word and adds the round constant.
  function automatic logic [127:0] next_round_key(input logic [127:0] older, input logic [31:0] newer_last,
                                                  input logic rotate, input logic [7:0] rcon);
    logic [31:0] substituted;
    logic [31:0] temp;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] word2;
    logic [31:0] word3;
    substituted = sub_word(newer_last);
    temp = rotate ? {substituted[23:16] ^ rcon, substituted[15:0], substituted[31:24]} : substituted;
    word0 = older[127:96] ^ temp;
    word1 = older[95:64] ^ word0;
    word2 = older[63:32] ^ word1;
    word3 = older[31:0] ^ word2;
    return {word0, word1, word2, word3};
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic running;
  logic busy;

  assign busy = running | done;

  cfg_clock_gate clock_gate (
    .clk         (clk),
    .enable      (start | busy | rst),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Round sequence
  // ==========================================================================
  logic [3:0]   round;
  logic         last_round;
  logic         load;
  logic [127:0] state;
  logic [127:0] key_older;
  logic [127:0] key_newer;
  logic [127:0] substituted;
  logic [127:0] round_state;
  logic [127:0] final_state;
  logic [127:0] next_key;
  logic [7:0]   rcon;

  assign ready = ~running & ~rst;
  assign load = start & ready;
  assign last_round = round == LAST_ROUND;

  // control
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      round <= 4'd0;
    end else begin
      done <= running & last_round;
      if (load) begin
        running <= 1'b1;
        round <= 4'd1;
      end else if (running) begin
        running <= ~last_round;
        round <= round + 4'd1;
      end
    end
  end

  // round datapath
  assign substituted = sub_shift(state);
  assign round_state = mix_columns(substituted) ^ key_newer;
  assign final_state = substituted ^ key_newer;

  // key expansion, key r+1 during round r
  assign rcon = 8'd1 << round[3:1];
  assign next_key = next_round_key(key_older, key_newer[31:0], round[0], rcon);

  // The state and round keys load in the start cycle and otherwise always
  // advance. They only hold a meaningful value while running, and the gate
  // stops the clock when idle.
  always_ff @(posedge gated_clk) begin
    if (load) begin
      state <= block_in ^ key[255:128];
      key_older <= key[255:128];
      key_newer <= key[127:0];
    end else begin
      state <= round_state;
      key_older <= key_newer;
      key_newer <= next_key;
    end
  end

  // result
  always_ff @(posedge gated_clk) begin
    if (running & last_round) begin
      block_out <= final_state;
    end
  end

endmodule
