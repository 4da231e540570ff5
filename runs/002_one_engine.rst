================================================
Run 2: one engine, global placement
================================================

With one engine the flow synthesized 93,884 cells (18,819.9 um2 with the
macros) and reached global placement on the first outline. Setup at SS
failed by 69 ps, on a path inside the decompressor::

    wns max -69.09
    tns max -1532.63
    Startpoint: u_decomp.far_q[4]$_SDFFE_PP0P_
    Endpoint:   u_decomp.peek_q$_SDFF_PP0_

Cause. With one engine the keystream delivers 128 bits every 15 cycles,
so GHASH needs only a 16-bit digit (8 cycles a block) instead of the 32-bit
digit that two engines need. The digit width was made to follow the engine
count, which removed about 4,000 cells of the 32 x 128 multiplier. The
decompressor path was left for the next run to judge, because the smaller
netlist changed the placement.

The bench's workload run gave ``FIGURE frame_interval 366.8`` with
``FIGURE cipher_engines 1`` (product 366.8, goal at most 384).
