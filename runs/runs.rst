==============================================================================
runs.rst    Table of flow and sign-off runs of tdec
==============================================================================

1 Runs
======

Each row is one run of the flow on the full design, at the slow corner (ss,
1.60 V, 100 C) with ideal clocks unless the record says otherwise. Slack is in
ns on ``clk``, areas are standard-cell areas in um2 (run 1 before the
placer's buffers, run 2 with them), and a dash marks a figure
that the stage does not give. An asterisk marks a run whose RTL or settings
lay between that commit and the next, as its record says, and "global route 5" a short global route of five
extra iterations. From run 12 on, WNS, TNS and hold are the flow's figures
after the clock tree, where the hold figure covers the fast corner too, and
run 17 is left out, since its router settings made its overflow meaningless,
as are runs 34 and 35, which repeated run 33.
"detail route 3" gives the router's violations after three passes of
detailed routing in the DRC column, "detail route 2" after two, "detail
route 1" after one and "detail route 4" after four; "round pass N" gives
the count after pass N of the routing rounds that follow the first three
passes (record 12). "GDS, sign-off" gives the figures of the
whole sign-off run on the GDS: WNS on ``clk`` in mode func with the
sign-off's extraction, the worst hold over both modes and three corners,
the DRC deck's markers and the cell area of the final database. "ECO,
sign-off" gives the same for the kit-update ECO on that database, on the
updated kit. "grt repair" gives the figures of ``scripts/grt_timing.tcl``
at ss on the global route after the repair that follows it (record 20),
whose overflow the router does not report.

=====  ========  ==============  ======  ======  ======  ========  ======  ======  ===========================
Run    Commit    Stage reached   WNS     TNS     Hold    Overflow  DRC     Area    Record
=====  ========  ==============  ======  ======  ======  ========  ======  ======  ===========================
1      20d3d22   global place    0.000   0.000   0.056   -         -       893187  ``01_trial_netlist.rst``
2      c766421   global place    0.000   0.000   0.086   -         -       981225  ``01_trial_netlist.rst``
3      768bbba   global place    -0.475  -0.859  0.098   -         -       -       ``01_trial_netlist.rst``
4      c766421   detail place    0.000   0.000   -       -         -       -       ``01_trial_netlist.rst``
5      c766421   global route    -7.804  -       -       175163    -       -       ``03_trial_route.rst``
6      17c478d*  global route 5  0.000   0.000   0.104   79944     -       927338  ``04_channel_keepouts.rst``
7      17c478d*  global route 5  0.000   0.000   0.129   47586     -       913040  ``04_channel_keepouts.rst``
8      cd823ec   global route 5  0.000   0.000   0.117   45982     -       913535  ``04_channel_keepouts.rst``
8      cd823ec   global route    -0.464  -4.705  0.046   30702     -       -       ``05_first_pass.rst``
9      2e6e6a7*  clock tree      -1.642  -148.5  0.043   -         -       -       ``05_first_pass.rst``
10     a25518d*  global route    -0.456  -0.456  0.045   26540     -       -       ``05_first_pass.rst``
11     bc1983e   global route    -0.455  -0.456  0.045   26465     -       -       ``05_first_pass.rst``
12     e161e11   global route    0.000   0.000   -0.060  26017     -       -       ``06_routability.rst``
13     e161e11*  global route    0.000   0.000   -0.060  10896     -       -       ``06_routability.rst``
14     e161e11*  global route    -0.405  -2.841  0.046   54046     -       -       ``06_routability.rst``
15     e161e11*  global route    0.000   0.000   -0.060  32238     -       -       ``06_routability.rst``
16     e161e11*  global route    0.000   0.000   0.046   39285     -       -       ``06_routability.rst``
18     e161e11*  global route    -1.501  -7.811  0.044   10170     -       -       ``06_routability.rst``
19     e161e11*  global route    -0.083  -0.122  0.045   9243      -       -       ``06_routability.rst``
19     d7ef4a0   detail route 3  -       -       -       9243      225565  -       ``06_routability.rst``
20     e161e11*  global route    -0.699  -1.028  0.047   6893      -       -       ``06_routability.rst``
21     e161e11*  global route    0.000   0.000   -0.080  7583      -       -       ``06_routability.rst``
22     8d3a0d9   global route    0.000   0.000   -0.060  25457     -       -       ``07_first_routed.rst``
22     547817e   GDS, sign-off   -2.257  -       -3.599  25457     25727   984680  ``07_first_routed.rst``
23     8d3a0d9*  global route    0.000   0.000   -0.037  54166     -       -       ``07_first_routed.rst``
24     8d3a0d9*  global route    -0.047  -0.047  0.047   28850     -       -       ``07_first_routed.rst``
25     54cbf5a*  global route    0.000   0.000   0.050   36928     -       -       ``08_routing_budget.rst``
26     54cbf5a*  global place    -       -       -       -         -       -       ``08_routing_budget.rst``
27     54cbf5a*  global route    -0.151  -0.259  0.000   38986     -       -       ``08_routing_budget.rst``
28     54cbf5a*  global route    -0.097  -0.220  0.048   38133     -       -       ``08_routing_budget.rst``
29     54cbf5a*  global place    -       -       -       -         -       -       ``08_routing_budget.rst``
30     54cbf5a*  global route    -0.433  -0.577  0.041   31634     -       -       ``08_routing_budget.rst``
31     54cbf5a*  global route    -12.49  -401.1  0.011   100871    -       -       ``08_routing_budget.rst``
32     54cbf5a*  global route    -0.501  -2.274  0.049   58718     -       -       ``08_routing_budget.rst``
33     54cbf5a*  global route    -0.093  -0.093  0.049   24600     -       -       ``08_routing_budget.rst``
36     54cbf5a*  global route    -0.093  -0.093  0.049   16172     -       -       ``08_routing_budget.rst``
37     54cbf5a*  global route    -0.093  -0.093  0.049   14780     -       -       ``08_routing_budget.rst``
38     1d43b9e   global route    -0.093  -0.093  0.049   14825     -       -       ``08_routing_budget.rst``
38     1d43b9e   detail route 2  -       -       -       14825     116565  -       ``08_routing_budget.rst``
39     c123c2d*  global route    0.000   0.000   0.010   11064     -       -       ``08_routing_budget.rst``
40     c123c2d   global route    0.000   0.000   0.010   11570     -       -       ``08_routing_budget.rst``
40     c123c2d   detail route 2  -       -       -       11570     93028   -       ``08_routing_budget.rst``
41     42049dd   detail route 3  -       -       -       11570     86372   -       ``09_routed_base.rst``
41     42049dd   GDS, sign-off   -2.490  -       -1.054  11570     18799   967397  ``09_routed_base.rst``
41     42049dd   ECO, sign-off   -10.00  -       -1.095  -         36488   991900  ``09_routed_base.rst``
42     240901f*  global route    -0.621  -1.626  -0.006  9909      -       -       ``09_routed_base.rst``
43     a1736da   global route    0.000   0.000   0.018   7482      -       -       ``09_routed_base.rst``
43     a1736da   detail route 3  -       -       -       7482      76247   -       ``09_routed_base.rst``
44     e4d8fa5   global route    0.000   0.000   0.018   7444      -       -       ``10_release_run.rst``
44     e4d8fa5   detail route 3  -       -       -       7444      76458   -       ``10_release_run.rst``
44     e4d8fa5   GDS, sign-off   -3.496  -       -0.850  7444      17265   912355  ``10_release_run.rst``
45     e4d8fa5*  global route    0.000   0.000   -       7325      -       -       ``10_release_run.rst``
46     e4d8fa5*  global route    0.000   0.000   -       7348      -       -       ``10_release_run.rst``
47     e4d8fa5*  clock tree      -0.073  -       -       -         -       -       ``10_release_run.rst``
48     e4d8fa5*  detail route 1  -       -       -       7444      120525  -       ``10_release_run.rst``
49     4e1e0eb   global route    0.000   0.000   0.018   7444      -       -       ``10_release_run.rst``
49     4e1e0eb   detail route 3  -       -       -       7444      76458   -       ``10_release_run.rst``
49     4e1e0eb   GDS, sign-off   -3.496  -       -0.850  7444      17265   912355  ``10_release_run.rst``
49     4e1e0eb   ECO, sign-off   -9.864  -       -0.174  -         26753   931830  ``10_release_run.rst``
50     4e1e0eb*  detail route 4  -       -       -       7444      41307   -       ``10_release_run.rst``
51     9fca291*  global route    -0.351  -0.377  0.021   54510     -       -       ``11_closure_attempts.rst``
52     9fca291*  global route    -0.341  -3.401  0.007   42522     -       -       ``11_closure_attempts.rst``
53     9fca291*  global route    0.000   0.000   0.024   8636      -       -       ``11_closure_attempts.rst``
54     9fca291*  global route    0.000   0.000   0.018   6617      -       -       ``11_closure_attempts.rst``
56     6122c40   global route    0.000   0.000   0.018   6617      -       -       ``11_closure_attempts.rst``
56     6122c40   detail route 3  -       -       -       6617      70214   -       ``11_closure_attempts.rst``
56     6122c40   GDS, sign-off   -3.642  -       -0.853  6617      15607   912355  ``11_closure_attempts.rst``
56     6122c40   ECO, sign-off   -9.809  -       -0.092  -         23155   931151  ``11_closure_attempts.rst``
57     6122c40*  detail route 3  -       -       -       6617      70214   -       ``12_route_rounds.rst``
58     6122c40*  global route    -0.098  -0.098  -0.008  6810      -       -       ``12_route_rounds.rst``
59     6122c40*  round pass 2    -       -       -       6617      70284   -       ``12_route_rounds.rst``
60     6122c40*  global route    0.000   0.000   0.018   6594      -       -       ``12_route_rounds.rst``
61     b94e24d   round pass 11   -       -       -       6617      6584    -       ``12_route_rounds.rst``
61     b94e24d   GDS, sign-off   -3.599  -       -0.859  6617      2028    912355  ``12_route_rounds.rst``
62     b94e24d*  antenna repair  -       -       -       -         -       -       ``12_route_rounds.rst``
63     d6e3505   global route    -0.030  -0.030  0.018   6930      -       -       ``12_route_rounds.rst``
64     20568c6   global route    -0.030  -0.030  0.018   6930      -       -       ``12_route_rounds.rst``
64     20568c6   detail route 3  -       -       -       6930      70887   -       ``12_route_rounds.rst``
64     20568c6   round pass 5    -       -       -       6930      16502   -       ``12_route_rounds.rst``
65     20568c6   round pass 0    -       -       -       6617      6695    -       ``12_route_rounds.rst``
66     7b7a784*  antenna repair  -0.030  -0.030  0.018   6766      -       -       ``13_ties_and_trunks.rst``
66     7b7a784   global route    -0.030  -0.030  0.018   6766      -       -       ``13_ties_and_trunks.rst``
67     7b7a784*  antenna repair  -       -       -       6766      -       -       ``13_ties_and_trunks.rst``
68     b781b60   global route    -0.030  -0.030  0.018   6766      -       -       ``14_corner_rows.rst``
69     c1077a8*  antenna repair  0.000   0.000   -0.010  7968      -       -       ``14_corner_rows.rst``
70     96d7935   antenna repair  0.000   0.000   -0.010  7968      -       -       ``14_corner_rows.rst``
71     40620d8*  global place    -       -       -       -         -       -       ``15_repair_and_spread.rst``
72     40620d8*  global route    0.000   0.000   0.017   8496      -       -       ``15_repair_and_spread.rst``
73     40620d8*  global place    -       -       -       -         -       -       ``15_repair_and_spread.rst``
74     40620d8*  global place    -       -       -       -         -       -       ``15_repair_and_spread.rst``
75     40620d8*  global route    -0.060  -0.085  0.008   8483      -       -       ``15_repair_and_spread.rst``
76     530032a   global route    0.000   0.000   -0.010  7968      -       -       ``15_repair_and_spread.rst``
77     530032a*  global route    -0.012  -0.015  0.009   8827      -       -       ``15_repair_and_spread.rst``
78     24e7d78*  clock tree      -       -       -       -         -       702350  ``16_mapping_for_area.rst``
79     24e7d78*  global place    -       -       -       -         -       654189  ``16_mapping_for_area.rst``
80     24e7d78*  detail place    -       -       -       -         -       702350  ``16_mapping_for_area.rst``
81     24e7d78*  clock tree      -3.891  -202.7  -0.029  -         -       654189  ``16_mapping_for_area.rst``
82     24e7d78*  global route    -3.891  -202.7  -0.029  5324      -       654189  ``16_mapping_for_area.rst``
83     24e7d78*  synthesis       -       -       -       -         -       709943  ``16_mapping_for_area.rst``
84     24e7d78*  synthesis       -       -       -       -         -       728505  ``16_mapping_for_area.rst``
85     24e7d78*  synthesis       -       -       -       -         -       758137  ``16_mapping_for_area.rst``
86     24e7d78*  synthesis       -       -       -       -         -       800846  ``16_mapping_for_area.rst``
87     24e7d78*  detail place    -       -       -       -         -       743422  ``16_mapping_for_area.rst``
88     0cf5be0   global route    -0.181  -0.255  -0.020  18242     -       -       ``17_maxlog_release.rst``
88     0cf5be0   detail route 3  -       -       -       18242     114101  -       ``17_maxlog_release.rst``
88     0cf5be0   round pass 4    -       -       -       18242     58656   -       ``17_maxlog_release.rst``
88     0cf5be0   GDS, sign-off   -5.452  -       -0.565  18242     13780   971028  ``17_maxlog_release.rst``
88     0cf5be0   ECO, sign-off   -8.639  -       -0.252  -         29298   991511  ``17_maxlog_release.rst``
89     8631227   global route    -0.121  -0.443  -0.012  6971      -       -       ``18_worker_seed.rst``
89     f7974f3   detail route 3  -       -       -       6971      79476   -       ``18_worker_seed.rst``
89     f7974f3   round pass 8    -       -       -       6971      14869   -       ``18_worker_seed.rst``
89     f7974f3   GDS, sign-off   -5.719  -       -1.046  6971      3665    955903  ``18_worker_seed.rst``
89     f7974f3   ECO, sign-off   -13.30  -       -1.191  -         12850   968946  ``18_worker_seed.rst``
90     8631227*  detail place    -       -       -       -         -       760821  ``18_worker_seed.rst``
91     8631227*  floorplan       -       -       -       -         -       760821  ``18_worker_seed.rst``
92     8631227*  global place    -       -       -       -         -       -       ``18_worker_seed.rst``
93     40f627d   round pass 9    -       -       -       6971      23464   -       ``19_routed_repair.rst``
93     40f627d   GDS, sign-off   -13.07  -       -2.100  6971      7659    979889  ``19_routed_repair.rst``
94     c9c9dad   global route    -0.121  -0.443  -0.012  6971      -       -       ``20_repair_at_global_route.rst``
94     c9c9dad   detail route 3  -       -       -       6971      79476   -       ``20_repair_at_global_route.rst``
95     2d40249   grt repair      -0.344  -5.53   0.184   -         -       -       ``20_repair_at_global_route.rst``
95     2d40249   detail route 3  -       -       -       6971      81529   -       ``20_repair_at_global_route.rst``
95     2d40249   round pass 7    -       -       -       6971      16686   -       ``20_repair_at_global_route.rst``
95     2d40249   GDS, sign-off   -1.221  -       -0.842  6971      4431    977011  ``20_repair_at_global_route.rst``
95     617ccbd   ECO, sign-off   -17.60  -       -0.996  -         9445    982287  ``20_repair_at_global_route.rst``
=====  ========  ==============  ======  ======  ======  ========  ======  ======  ===========================
