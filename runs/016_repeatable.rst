===================================================
Run 16: repeatable build and margins, release 1.1.1
===================================================

Run 16 rebuilds the block from clean checkouts until two builds of the same
flow inputs give equal databases at every stage, with the flow closing to
margins inside the specification's limits (specification, section 7.1).
Every build ran in a fresh clone with an empty build folder, an empty home
folder, ``NUM_CORES`` 4 and ``ROUTE_CORES`` 12.

Repeatability
=============

Each stage now writes its key and the SHA-256 of its outputs beside its
stamp (``make stage-sums``). The key covers every settings file, the
constraints, the sign-off tool's port budget procedures that the constraints
source, and the scripts and platform of the ORFS install, which it did not
before. A GDS is summed with the writer's dates zeroed.

Two probe builds of commit 163b0dc, run side by side to global routing, gave
equal databases from synthesis on, but their netlists differed. The only
differences were ``src`` attributes that name the clone's folder, so
synthesis now strips them (``SYNTH_REPEATABLE_BUILD``). With that and the
package constants removed, the netlist equals the probes' apart from those
attributes, so the constant removal changed no cell.

Two clean builds of commit 8614208 were equal through detailed placement and
parted at the tree stage. The tree logs first differed inside
``flow/clock_tree.tcl``::

    [INFO CTS-0010]  Clock net "clknet_group_76" has 35 sinks.     (first build)
    [INFO CTS-0010]  Clock net "clknet_group_76" has 34 sinks.     (second build)

The script splits each clock group at the median of its sinks' coordinates
and broke ties by sorting on the sinks' pin handles. A handle is the pin's
memory address written in hex, so the order of tied sinks followed the
allocator and the address layout of each run. Two pins with one coordinate
then fell into different halves. The ties are now broken by pin name (commit
c14e3e8). The probes had met the same order by chance.

The table below gives the database checksums (first 12 hex digits) of the two
builds of the release's flow inputs. Build A is the clone of commit 8614208
whose synthesis and placement are listed above, continued at commit c14e3e8,
where every stage up to placement kept its key. Build B is a clean clone of
commit c14e3e8. A third tree stage from build A's placement, in a scratch
clone, gave the same tree database.

=============================  ================  ================  =========
Stage output                   Build A           Build B           Equal
=============================  ================  ================  =========
``1_2_yosys.v``                ad9c8f509f99      ad9c8f509f99      yes
``1_synth.odb``                cab0dad3bd33      cab0dad3bd33      yes
``2_floorplan.odb``            4304675a80e9      4304675a80e9      yes
``3_3_place_gp.odb``           2f5a9f5a4592      2f5a9f5a4592      yes
``3_place.odb``                ec1627caf86c      ec1627caf86c      yes
``4_cts.odb``                  dd3bda49c307      dd3bda49c307      yes
``5_1_grt.odb``                8fc31e04b894      8fc31e04b894      yes
``5_3_fillcell.odb``           bf952497602a      not reached       not run
ECO, final stage               not reached       not reached       not run
=============================  ================  ================  =========

The comparison stops at global routing. The session's time ran out while
build A was in the first ECO round and build B in detailed routing, and both
runs stopped with the session. Detailed routing, the ECO rounds and the final
stage have not been compared, and no sign-off has run on these builds.

The keys of the stages after the tree stage differ between the builds,
because the timer writes a stage's constraints with its per-cell derates in
the order of its own memory. The two SDC files hold the same lines in a
different order, which sorting them shows, and the databases are equal. This
order was left as it is.

The earlier runs cannot be compared stage by stage, since their stage files
were not kept. Run 14 and run 15 parted at or before global routing, and the
probes of the same commit on this session's install gave a third result at
the tree stage (setup +4.10 ps against +4.34 ps). The tie order above
explains such a spread. The install was not keyed before, so a change of it
between those runs cannot be ruled out.

Flow
====

The figures below are build A's, up to where it stopped.

=================================  ==========================================
Stage                              Result
=================================  ==========================================
Tree stage                         107 gate clones, 79 root groups, 5,396
                                   hold buffers; setup +34.5 ps, hold +6.0 ps
                                   (placement parasitics; run 14: +4.3 ps)
Tree check                         268 clock groups, none across a macro;
                                   clock window 322.7 ps and 45.5 ps against
                                   the targets of 330 ps and 60 ps
Global routing                     no overflow, 807,287 um
Detailed routing                   no marker, 653,719 um, 838,111 vias, 65.8
                                   minutes at 12 threads beside other runs,
                                   29.4 GB peak
ECO, first round                   routed setup -169.4 ps, hold -20.8 ps;
                                   100 cells to SLVT (+10.6 ps), 12 slew
                                   buffers, stopped once on DRT-1231 at
                                   ``u_scrubber.data_stage_index[4]`` and
                                   was in its retry when the session ended
=================================  ==========================================

The tree stage's setup slack rose from +4.3 to +34.5 ps with the slew margin
at placement. The routed database read far worse setup than run 14's
(-169.4 against -55.8 ps) before the ECO's threshold swaps, and this was not
traced before the run stopped.

Not done
========

- Builds A and B did not reach the final database, so neither equality
  through the final stage nor ``SIGNOFF PASS`` is shown. Both build folders
  keep their stages by key, so the next runs start at the ECO stage and at
  detailed routing.
- The ECO stage's new slew repair and its last check (``flow/eco_check.tcl``)
  have only run in a test of the repair procedures on a placed database
  (93 buffers on 41 nets with a 120 ps test target, every insertion legal).
- Release 1.1.1 is not made until these runs pass.
