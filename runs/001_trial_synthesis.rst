=================================
Run 1: first trial synthesis
=================================

The first synthesis of the full RTL, with two cipher engines and a 32-bit
GHASH digit, gave twice the planned size. The flow's synthesis report
(``synth_stat.txt``) read::

    106843 2.02E+04 cells
    Chip area for module '\squall_cfg': 20194.500880
     13993 4.08E+03   DFFHQNx1_ASAP7_75t_L

The plan estimated 46,000 cells before scan, tree and hold repair. Unit
synthesis in Yosys put the AES engines at about 12,500 cells each (twenty
table S-boxes of about 470 cells), GHASH at about 12,200 and the eight row
writers at about 2,600 each (their 8 x 64-bit mask FIFOs alone are 4,096
flops).

Cause and decision. The cipher engine count moves size the most, and one
engine comes nearest the 50,000-cell estimate while meeting the throughput
goal (about 362 cycles a frame, against the bound of 384 on the product of
frame interval and engine count). ``CIPHER_ENGINES`` was set to 1.

Nothing past synthesis was run on this netlist.
