======================================================
Run 5: stock clock tree on the placed netlist (failed)
======================================================

The flow's stock clock tree stage was run once on run 3's placed database,
with no hooks of the project's own, to see where the tree and hold repair
stand before the designed tree is written. It stopped in hold repair::

    [INFO CTS-0011]  Clock net "clk" for macros has 81 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5601 sinks.
    [INFO RSZ-0046] Found 2157 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -766.989 | -448884.375 | u_row_writer_1.readback_data_q[60]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 15925 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Setup repair before it had ended at -574 ps on the row output ports
(``row0_addr[6]``), and the worst hold endpoints were the readback port
registers.

Cause. The constraints were not read again once the tree was built, so the
port delays stayed at the ideal clock's arrival while the registers took
the tree's insertion delay; every port path then carried the whole
insertion, late on outputs and early on inputs. The tree builder also put
the SRAM clock pins and the 72 clock gates of the row writers' mask entries
on trees of their own.

Fix for the next run. The designed tree reads ``func.sdc`` again after the
tree with ``::clock_tree_built`` set, so that the port budgets count from
the mean arrival, and hangs the SRAM clock pins on the register tree. The
kit's hold cells are to be allowed for hold repair. No figure of this run
is a result of the design.
