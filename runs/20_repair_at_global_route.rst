==============================================================================
20_repair_at_global_route.rst    Rebuild of release 1.1, and the repair after global routing
==============================================================================

Runs 89 and 93 were made on a machine whose work folders did not carry
over: their databases are gone, and only their records and
``runs/signoff.csv`` remain. Run 94 rebuilds release 1.1 from committed
files (commit c9c9dad, the flow of run 89 with the repair of record 19
off). Run 95 takes run 94's clock tree and runs the global routing stage
with the stock repair after it (commit 2d40249). Stages before detailed
routing ran at four threads, detailed routing at twelve.

1 Run 94: the rebuild
=====================

From an empty build folder, run 94 repeats run 89 wherever the two can be
compared:

==============================================  ==========================  ========================
Figure                                          Run 89                      Run 94
==============================================  ==========================  ========================
Flow's WNS, TNS and hold after the tree (ns)    -0.121, -0.443, -0.012      -0.121, -0.443, -0.012
Global-route overflow                           6,971                       6,971
Overflow on met1, met2, met3, met4              2,135, 2,858, 1,144, 834    2,135, 2,858, 1,144, 834
Violations after the flow's three passes        79,476                      79,476
==============================================  ==========================  ========================

The stages took 188 s (synthesis), 368 s (global placement), 91 s
(detailed placement), 1,119 s (tree) and 2,627 s (global routing); the
three passes of detailed routing took 5,261 s (119,078, 84,210 and 79,476
violations), against 2,346 s in run 89, with the global routing of run 95
(section 3) running beside them on three threads. Run 94 was stopped in
round 1 of the routing rounds once run 95's global route was judged; its
tree database (``4_cts.odb``) is run 95's start.

2 Timing on the global route
============================

Run 89's sign-off read -5.719 ns of setup at ss, where the flow read
-0.121 ns after the tree (record 18). The flow's repair after the tree
times the placement's estimate of the wires, and ``SKIP_INCREMENTAL_REPAIR``
1 left out the stock repair after global routing. Timing on run 94's
global route, with the platform's RC and the slow Liberty, reads the
sign-off's misses already:

- setup -5.95 ns at ss, TNS -100.19 ns; the worst path runs inside worker
  1 from ``llr4_b0[3]`` to ``out_eb[1]`` (sign-off of run 89: ``llr4_b0[3]``
  to ``out_eb[2]``, -5.719 ns);
- hold -0.25 ns at ss (sign-off of run 89: -0.569 ns in func at ss);
- 1,072 pins over the slew or capacitance limit, the worst
  ``u_chan3/_11_/GATE`` at 10.15 ns (sign-off of run 89: the same pin at
  12.37 ns).

The global route already detours the nets that sign-off finds long:
worker 1's ``_00245_``, whose two cells lie 610 um apart by half
perimeter, has 151 guide boxes whose widths and heights add up to 5.3 mm,
against 3 to 15 boxes for the same net in the other workers.

These figures were read by hand on run 94's ``5_1_grt.odb`` with the
commands that ``scripts/grt_timing.tcl`` now holds (``make grt-timing``,
commit b351d39); that database was then replaced by run 95's, and the
script reads run 95's figures below exactly as the hand commands did. A
pin over both limits counts twice.

3 Run 95: the repair after global routing
=========================================

With ``SKIP_INCREMENTAL_REPAIR`` 0 (``flow/route.mk``, commit 2d40249),
ORFS's global routing stage runs ``repair_design`` and then
``repair_timing`` (setup, then hold with the flow's 0.05 ns margin) on the
global route's parasitics, each followed by legalization and an
incremental global route. On run 94's tree:

- ``repair_design`` found 288 slew and 51 capacitance misses, inserted
  294 buffers on 291 nets and resized 182 cells (271 s);
- ``repair_timing`` worked on 114 setup endpoints, resized 2,234 cells,
  inserted 149 buffers, cloned 21 cells and swapped pins on 332, and
  ended at -0.082 ns by its own count (both corners loaded), then inserted
  97 hold buffers for 348 hold endpoints (1,468 s);
- the global route before the repair ended at 6,971, as in run 94.

``scripts/grt_timing.tcl`` on the result (run 95's ``5_1_grt.odb``):

=============================================  ================  ======
Figure on the global route, ss                 Run 94            Run 95
=============================================  ================  ======
Setup WNS (ns)                                 -5.95             -0.344
Setup TNS (ns)                                 -100.19           -5.53
Hold WNS (ns)                                  -0.25             +0.184
Pins over slew or capacitance limit            1,072             61
Overflow summed over the congestion report     6,699             7,283
Routing budget (scripts/routing_budget.tcl)    6,900 (run 89)    7,445
=============================================  ================  ======

The worst setup endpoints are now the demapper's LLR registers
(``u_demap/li_q[0][*]``, ``lq_q[0][*]``); the worst slew pin is
``apb_prdata[17]`` at 2.87 ns. The overflow grew by 8.7% in the
congestion report and by 7.9% in the routing budget (spine 1,296 against
1,265, macros 4,882 against 4,355), most of it in the routing over the
macros.

The stage ran in a folder of its own at three threads, beside run 94's
detailed routing, with ``SKIP_INCREMENTAL_REPAIR=0`` on make's command
line and otherwise the flow's inputs of commit c9c9dad; it took 5,443 s
(pin access 2,089 s, global routing 1,294 s). Its database, report and
log were then put in the flow's folder with the stage's stamp of commit
2d40249, whose only change to the stage's inputs is that setting. The
global route before the repair repeated run 94's at four threads exactly;
a rebuild at four threads is expected to repeat the repair too, which was
not run.

4 Detailed routing of run 95
============================

Run 95's detailed routing started from that database (commit 2d40249,
``make signoff SIGNOFF_FLAGS=--record``). The flow's first two passes
left 121,140, 86,572 and 81,529 violations, against 119,078, 84,210 and
79,476 in run 94, about 3% more, as the overflow's growth leads one to
expect; they took 5,505 s. Round 1 of the routing rounds did not stop on
a broken net this time (run 89's first round did, on two port nets):

=====  ==========================  ===========================
Pass   Run 95, round 1             Run 89, round 2 (record 18)
=====  ==========================  ===========================
0      81,559                      -
1      81,545                      -
2      81,586                      79,538
3      45,928                      43,794
=====  ==========================  ===========================

Pass 4 was under way when this record was written (20:10 UTC on the day
of the run), and the rounds go on until three passes take less than 1%
off the best count.

5 What is open
==============

1. Run 95 is not routed to the end and has no sign-off. The gain is
   judged on the global route alone: there, run 94's figures stood within
   0.23 ns of run 89's sign-off (-5.95 against -5.719 ns), so the global
   route's timing is a fair guide, but detailed routing around a
   further 8% of overflow may lengthen some of the repaired nets again.
2. The routing rounds resume from the best pass in
   ``route_rounds/passes.txt`` with the next ``make signoff``; from an
   empty build folder, run 95 is rebuilt from commit 2d40249 in about two
   hours to the end of global routing.
3. The ECO on run 95, its sign-off and ``runs/signoff.csv`` follow the
   base's route. The release's figures stay run 89's until then.
4. The worst setup endpoints left on the global route are the
   demapper's LLR registers (-0.344 ns), and the worst slew is the port
   ``apb_prdata[17]`` (2.87 ns).
