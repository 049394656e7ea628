Runs
====

Each run that decided something has its own record in this folder. WNS and
TNS are for ``core_clk`` register paths at the slow corner with 5% OCV and
0.25 ns uncertainty, with ideal clocks until the clock tree is built. Hold is
the worst hold slack of the functional mode. Area is the standard-cell area
(without pads and SRAMs). GR is the global route. A commit with a plus sign ran
with uncommitted flow changes on top of it. Bench runs are in bench_and_mutants.rst, bench_second_review.rst,
bench_time.rst, mutant_survivors.rst, internal_checks.rst, bench_lane_rounds.rst,
rtl_line_rate_bist_capture.rst and bench_reset_counts_lanes.rst.

=======================  =========  =========  =========  ========  =========  =========  =========  ==========  ========================
Stage                    WNS        TNS        Hold       Overflow  DRC count  Area       Commit     Date        Record
=======================  =========  =========  =========  ========  =========  =========  =========  ==========  ========================
synthesis, ``map``       --         --         --         --        --         1.467 mm2  8a90747    2026-12-20  synthesis_mapping.rst
synthesis, ``&nf``       --         --         --         --        --         1.429 mm2  8a90747+   2026-12-20  synthesis_mapping.rst
global place, ``map``    -1.195 ns  -190.8 ns  --         --        --         --         8a90747+   2026-12-20  placement.rst
global place, ``&nf`` 4  -2.332 ns  -542.7 ns  --         0.0996    --         1.945 mm2  8a90747+   2026-12-20  synthesis_mapping.rst
global place, ``&nf``    -2.292 ns  -347.5 ns  --         0.0998    --         1.928 mm2  8a90747+   2026-12-20  placement.rst
detailed place, ``&nf``  -2.311 ns  -422.8 ns  -0.399 ns  --        --         1.830 mm2  8a90747+   2026-12-20  placement.rst
detailed place, apart    -2.860 ns  -941.3 ns  -0.399 ns  --        --         --         8fea751+   2026-12-20  placement_closure.rst
detailed place, repair   -0.440 ns  -12.9 ns   -0.369 ns  --        --         --         73f4220+   2026-12-20  placement_closure.rst
detailed place, fifth    -0.791 ns  -17.6 ns   -0.387 ns  --        --         1.887 mm2  e51382a    2026-12-20  placement_closure.rst
detailed place, sixth    -0.508 ns  -30.3 ns   --         --        --         --         1bf19d2+   2026-12-20  placement_closure.rst
detailed place, no scan  -0.102 ns  -0.4 ns    --         --        --         1.623 mm2  65476d3+   2026-12-20  scan_insertion.rst
detailed place, scan     -0.581 ns  -24.0 ns   -0.376 ns  --        --         1.906 mm2  65476d3    2026-12-20  scan_insertion.rst
detailed place, rerun    -0.508 ns  -30.3 ns   -0.387 ns  --        --         1.886 mm2  24f00e7    2026-12-20  rtl_timing.rst
detailed place, RTL 1    -0.179 ns  -0.8 ns    -0.371 ns  --        --         1.879 mm2  cb74b9d    2026-12-20  rtl_timing.rst
detailed place, RTL 2    -0.118 ns  -0.5 ns    -0.392 ns  --        --         1.877 mm2  43e946a    2026-12-20  rtl_timing.rst
detailed place, RTL 3    -0.157 ns  -0.6 ns    -0.391 ns  --        --         1.889 mm2  dcbf2e2    2026-12-20  rtl_timing.rst
synthesis, gating        --         --         --         --        --         --         abf389d    2026-12-20  clock_gating.rst
detailed place, gating   -0.916 ns  -2.8 ns    --         --        --         --         7ff6140    2026-12-20  placement_slew_repair.rst
detailed place, slew     -0.086 ns  -1.0 ns    --         --        --         --         955bc56    2026-12-20  placement_slew_repair.rst
clock tree, first pass   -1.547 ns  -11.9 ns   -1.704 ns  --        --         --         5ae769b    2026-12-20  routing_first_pass.rst
global route, 0.65       --         --         --         stopped   --         --         5ae769b    2026-12-20  routing_first_pass.rst
global route, 0.3        -3.391 ns  -1021 ns   -1.608 ns  37        --         --         47edb28    2026-12-20  routing_first_pass.rst
detailed place, power 0  -0.119 ns  -0.4 ns    -0.389 ns  --        --         --         3931d32    2026-12-20  power_measurement.rst
detailed place, power 1  -0.253 ns  -1.6 ns    -0.392 ns  --        --         --         8a20351    2026-12-20  power_idle.rst
detailed place, power 2  -0.113 ns  -0.2 ns    -0.422 ns  --        --         --         d78633d    2026-12-20  power_idle.rst
detailed place, power 3  -0.461 ns  -1.9 ns    -0.408 ns  --        --         --         bdba7be    2026-12-20  power_idle.rst
detailed place, channel  -0.028 ns  -0.0 ns    --         --        --         --         3931d32+   2026-12-20  routing_second_pass.rst
clock tree, second pass  -1.677 ns  -2.0 ns    --         --        --         --         3931d32+   2026-12-20  routing_second_pass.rst
global route, channel    -3.441 ns  -642.5 ns  --         0         --         --         61a824d    2026-12-20  routing_second_pass.rst
global route, repaired   -1.132 ns  -36.1 ns   -0.696 ns  0         --         --         ee483b7    2026-12-20  routing_second_pass.rst
detailed place, third    -0.550 ns  -2.1 ns    --         --        --         --         dc1bf78    2026-12-21  routing_second_pass.rst
clock tree, third pass   -1.010 ns  -2.3 ns    --         --        --         --         8d845ea    2026-12-21  routing_second_pass.rst
global route, third      -1.541 ns  -49.5 ns   --         0         --         --         8d845ea    2026-12-21  routing_second_pass.rst
detailed route, third    --         --         --         --        0          --         3d8c47a    2026-12-21  routing_third_pass.rst
routed, sign-off         -2.115 ns  -563.3 ns  -0.152 ns  --        0          --         3d8c47a    2026-12-21  routing_third_pass.rst
clock tree, root gates   -0.980 ns  -5.4 ns    --         --        --         --         7010920    2026-12-21  routing_third_pass.rst
global route, root gate  -1.182 ns  -30.9 ns   -0.330 ns  0         --         --         7010920    2026-12-21  routing_third_pass.rst
synthesis, OOS           --         --         --         --        --         1.511 mm2  58cff2c    2026-12-21  rtl_out_of_service.rst
synthesis, read address  --         --         --         --        --         1.518 mm2  cee854d    2026-12-21  rtl_buffer_read.rst
detailed place, pass 5   -0.875 ns  --         --         --        --         --         c61d69f    2026-12-21  clock_tree_fifth_pass.rst
clock tree, pass 5       -1.918 ns  --         --         --        --         --         c61d69f    2026-12-21  clock_tree_fifth_pass.rst
global route, pass 5     -2.137 ns  --         --         0         --         --         c61d69f    2026-12-21  clock_tree_fifth_pass.rst
detailed place, pass 6   +0.069 ns  0.0 ns     --         --        --         --         8a49a34    2026-12-21  clock_tree_fifth_pass.rst
clock tree, pass 6       -1.183 ns  --         --         --        --         --         8a49a34    2026-12-21  clock_tree_fifth_pass.rst
detailed place, pass 7   +0.069 ns  0.0 ns     --         --        --         --         6e5ea68    2026-12-21  routing_seventh_pass.rst
clock tree, pass 7       -0.083 ns  -0.1 ns    --         --        --         --         257c631    2026-12-21  routing_seventh_pass.rst
global route, pass 7     -1.330 ns  -14.4 ns   --         0         --         --         257c631    2026-12-21  routing_seventh_pass.rst
global route, buffered   -0.541 ns  -0.8 ns    --         0         --         --         ccdeaa5    2026-12-21  routing_seventh_pass.rst
detailed route, pass 7   --         --         --         --        51         --         ccdeaa5    2026-12-21  routing_seventh_pass.rst
clock tree, trunks       +0.002 ns  0.0 ns     --         --        --         --         68d509b    2026-12-21  routing_seventh_pass.rst
global route, trunks     -0.131 ns  -0.1 ns    --         0         --         --         a8eea9c    2026-12-21  routing_seventh_pass.rst
detailed place, tx 1     -0.042 ns  -0.1 ns    --         --        --         --         94cf4a9    2026-12-21  transmit_clock_forwarding.rst
clock tree, tx 1         -0.119 ns  -0.3 ns    --         --        --         --         94cf4a9    2026-12-21  transmit_clock_forwarding.rst
detailed place, tx 2     -0.049 ns  -0.0 ns    --         --        --         --         0984548    2026-12-21  transmit_clock_forwarding.rst
clock tree, tx 2         +0.078 ns  0.0 ns     --         --        --         --         0984548    2026-12-21  transmit_clock_forwarding.rst
detailed place, tx 3     -0.100 ns  -0.5 ns    --         --        --         --         c544e64    2026-12-21  transmit_clock_forwarding.rst
clock tree, tx 3         +0.036 ns  0.0 ns     --         --        --         --         c544e64    2026-12-21  transmit_clock_forwarding.rst
clock tree, gating       -1.608 ns  -5.7 ns    -2.600 ns  --        --         --         ec2be5b    2026-12-21  power_gating_activity.rst
clock tree, gating 2     +0.053 ns  0.0 ns     -2.539 ns  --        --         --         24cdf8a    2026-12-21  power_gating_activity.rst
synthesis, events        --         --         --         --        --         1.518 mm2  14175bc    2026-12-21  rtl_register_events.rst
detailed place, bypass   -0.051 ns  -0.5 ns    -0.376 ns  --        --         1.941 mm2  14175bc    2026-12-21  rtl_reset_bypass.rst
clock tree, events       -0.090 ns  -0.1 ns    --         --        --         --         14175bc    2026-12-21  rtl_register_events.rst
detailed place, merged   -0.735 ns  -2.3 ns    -0.375 ns  --        --         1.940 mm2  afea947    2026-12-21  rtl_reset_bypass.rst
clock tree, merged       -0.986 ns  -1.0 ns    --         --        --         --         afea947    2026-12-21  rtl_register_events.rst
global route, merged     -2.948 ns  -13.0 ns   --         0         --         --         afea947    2026-12-21  rtl_register_events.rst
detailed place, eighth   +0.008 ns  0.0 ns     --         --        --         --         3f83ffb    2026-12-21  routing_eighth_pass.rst
clock tree, eighth       +0.078 ns  0.0 ns     --         --        --         --         933c7f8    2026-12-21  routing_eighth_pass.rst
global route, eighth     -0.361 ns  -2.4 ns    --         0         --         --         933c7f8    2026-12-21  routing_eighth_pass.rst
detailed route, eighth   --         --         --         --        0          --         933c7f8    2026-12-21  routing_eighth_pass.rst
routed, sign-off, 8th    -2.511 ns  -319.1 ns  -0.909 ns  --        0          --         933c7f8    2026-12-21  routing_eighth_pass.rst
repair stage, eighth     -2.300 ns  -146.3 ns  -0.776 ns  --        0          --         933c7f8    2026-12-21  routing_eighth_pass.rst
detailed place, ninth    -0.122 ns  -0.4 ns    --         --        --         --         a024e74    2026-12-21  routing_eighth_pass.rst
clock tree, ninth        -0.510 ns  -0.5 ns    --         --        --         --         a024e74    2026-12-21  routing_eighth_pass.rst
global route, ninth      -1.481 ns  -24.2 ns   --         0         --         --         a024e74    2026-12-21  routing_eighth_pass.rst
synthesis, lookup        --         --         --         --        --         1.544 mm2  aeba3e3    2026-12-21  rtl_lookup_arbitration.rst
detailed place, tenth    -0.012 ns  --         --         --        --         --         64fb3a3    2026-12-22  routing_tenth_pass.rst
clock tree, tenth        +0.020 ns  0.0 ns     --         --        --         --         64fb3a3    2026-12-22  routing_tenth_pass.rst
global route, tenth      -0.731 ns  -9.4 ns    --         0         --         --         64fb3a3    2026-12-22  routing_tenth_pass.rst
detailed route, tenth    --         --         --         --        0          --         58100b3    2026-12-22  routing_tenth_pass.rst
routed, sign-off, 10th   -2.388 ns  -1041 ns   -1.171 ns  --        0          --         948b631    2026-12-22  routing_tenth_pass.rst
global route, 11th base  -2.612 ns  -1291 ns   --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
global route, trunk A    -2.028 ns  -587.5 ns  --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
global route, trunk A2   -3.555 ns  -727.9 ns  --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
global route, trunk B1   -1.735 ns  -385.6 ns  --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
global route, trunk B1A  -2.906 ns  -1022 ns   --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
global route, null run   -3.134 ns  -988.0 ns  --         0         --         --         2925b6b    2026-12-22  clock_trunk_trials.rst
detailed place, 11th     -0.012 ns  -0.0 ns    --         --        --         --         1cafa29    2026-12-22  routing_eleventh_pass.rst
clock tree, 11th         +0.020 ns  0.0 ns     --         --        --         --         1cafa29    2026-12-22  routing_eleventh_pass.rst
global route, 11th       -0.731 ns  -9.4 ns    --         0         --         --         1cafa29    2026-12-22  routing_eleventh_pass.rst
detailed route, 11th     --         --         --         --        143        --         fc24254    2026-12-22  routing_eleventh_pass.rst
repair stage, 11th       -1.473 ns  -53.6 ns   -4.180 ns  --        0          --         26be1f4    2026-12-22  routing_eleventh_pass.rst
routed, sign-off, 11th   -4.615 ns  -3134 ns   -1.071 ns  --        0          --         26be1f4    2026-12-22  routing_eleventh_pass.rst
detailed place, 12th     -0.012 ns  -0.0 ns    --         --        --         --         396f547    2026-12-22  routing_twelfth_pass.rst
clock tree, 12th         +0.020 ns  0.0 ns     --         --        --         --         396f547    2026-12-22  routing_twelfth_pass.rst
global route, 12th       -0.546 ns  -0.7 ns    --         0         --         --         396f547    2026-12-22  routing_twelfth_pass.rst
detailed route, 12th     --         --         --         --        152        --         396f547    2026-12-23  routing_twelfth_pass.rst
repair stage, 12th       -0.937 ns  -13.4 ns   -4.232 ns  --        0          --         396f547    2026-12-23  routing_twelfth_pass.rst
routed, sign-off, 12th   -5.710 ns  -5337 ns   -0.504 ns  --        0          --         396f547    2026-12-23  routing_twelfth_pass.rst
GR, rx balance           -0.546 ns  --         -0.905 ns  --        --         --         649cdf0    2026-12-23  clock_rebalance.rst
GR hold, 13th            -0.546 ns  -9.1 ns    -0.620 ns  --        --         --         bf7ee83    2026-12-23  routing_thirteenth_pass.rst
detailed route, 13th     --         --         --         --        613        --         bf7ee83    2026-12-23  routing_thirteenth_pass.rst
detailed place, 14th     -0.544 ns  -1.7 ns    --         --        --         --         119fc37    2026-12-24  routing_fourteenth_pass.rst
clock tree, 14th         -0.890 ns  -3.1 ns    --         --        --         --         119fc37    2026-12-24  routing_fourteenth_pass.rst
global route, 14th       -1.027 ns  -66.4 ns   --         0         --         --         119fc37    2026-12-24  routing_fourteenth_pass.rst
GR hold, 14th            -1.118 ns  -217.4 ns  -0.701 ns  --        --         --         119fc37    2026-12-24  routing_fourteenth_pass.rst
detailed route, 14th     --         --         --         --        1020       --         119fc37    2026-12-24  routing_fourteenth_pass.rst
repair stage, 14th       -1.368 ns  -140.4 ns  -0.498 ns  --        0          --         4f6d09a    2026-12-24  routing_fourteenth_pass.rst
routed, sign-off, 14th   -11.81 ns  -3519 ns   -0.438 ns  --        0          --         4f6d09a    2026-12-24  routing_fourteenth_pass.rst
global route, 15th       -0.933 ns  -3.6 ns    --         0         --         --         691f5fb    2026-12-24  routing_fifteenth_pass.rst
GR hold, 15th            -0.939 ns  -6.0 ns    -0.403 ns  --        --         --         691f5fb    2026-12-24  routing_fifteenth_pass.rst
detailed route, 15th     --         --         --         --        453        --         691f5fb    2026-12-24  routing_fifteenth_pass.rst
repair stage, 15th       -1.187 ns  -9.9 ns    -0.883 ns  --        0          --         558ec16    2026-12-24  routing_fifteenth_pass.rst
routed, sign-off, 15th   -2.248 ns  -881.2 ns  -0.874 ns  --        0          --         558ec16    2026-12-25  routing_fifteenth_pass.rst
clock repair, 16th       --         --         --         --        0          --         ecaadda    2026-12-25  routing_sixteenth_pass.rst
routed, sign-off, 16th   -2.247 ns  -876.1 ns  -0.040 ns  --        0          --         ecaadda    2026-12-25  routing_sixteenth_pass.rst
clock route, 17th        -2.260 ns  --         -0.477 ns  --        0          --         ca13162    2026-12-25  routing_seventeenth_pass.rst
receive hold, 17th       -2.259 ns  --         -0.053 ns  --        0          --         bba9689    2026-12-25  routing_seventeenth_pass.rst
detailed place, 18th     -0.544 ns  -1.7 ns    --         --        --         --         4e4d27e    2026-12-26  routing_eighteenth_pass.rst
global route, 18th       -0.933 ns  -3.6 ns    --         0         --         --         4e4d27e    2026-12-26  routing_eighteenth_pass.rst
GR hold, 18th            -0.939 ns  -6.0 ns    -0.403 ns  --        --         --         4e4d27e    2026-12-26  routing_eighteenth_pass.rst
detailed route, 18th     --         --         --         --        453        --         4e4d27e    2026-12-27  routing_eighteenth_pass.rst
=======================  =========  =========  =========  ========  =========  =========  =========  ==========  ========================

The seventh pass's detailed-route row is the count after its twelfth round, with the run
unfinished. The eighth pass's sign-off rows are of all endpoints with the sign-off SPEF
(setup at slow, hold at fast), so their worst setup is the register unit's clock-gate
enable. The global placement area is the placer's own figure (cells and buffers as
placed). The ``map`` placement was a comparison run, so its overflow and area
were not kept. The row marked 4 is ``&nf`` with the four-input NAND, NOR, AND
and OR cells withheld from the mapper. The gating row reached 92.1% of
flip-flops behind clock gates. The first synthesis of the whole chip, on an
earlier commit, is recorded in first_synthesis.rst. The trunk rows are
trials on a copy of the eleventh pass's tree, read on the global routes
before any repair. The twelfth pass's detailed-route row is the routing stage's count after its antenna round, left to the repair stage; its repair-stage row, like the eleventh's, is the stage's own timing with both corners loaded, and its sign-off row is the record run's slack check (hold at fast). The receive-balance row is the twelfth pass's global routes after flow/clock_rebalance.tcl, hold at fast on the global routes. The thirteenth pass's hold row is flow/global_route_hold.tcl's own report with both corners loaded (its TNS is of all setup endpoints, hold the worst of both corners). The eleventh pass's repair-stage row is the stage's own
timing with both corners loaded (its hold figure is of every path, the
transmit pins among them). The fifteenth and sixteenth passes' sign-off
rows are their record runs' slack check (setup and hold at slow); the
sixteenth pass shares the fifteenth's rows up to its repair stage, and its
clock repair row is the stage's router count (it reports no timing). The
seventeenth pass shares the sixteenth's rows up to its clock repair stage;
its clock route and receive hold rows are a read of sign-off's extraction
of each stage's final database (``signoff run --only parasitics``) by an
OpenSTA script outside the repository, one corner a session (setup and
hold at slow), which gave the record run's figures on the sixteenth pass.
The seventeenth pass has no sign-off row: its record run was cut off when
the machine was shut down, before a verdict.

Checks beside sign-off
----------------------

These are the project's own checks (doc/checks.rst). Power ratios are of
standard-cell power to full load, IR drops are the worst of VDD and VSS.

================  =========================  ============  ======  =======  ==========  =================
Check             Figure                     Limit         Result  Commit   Date        Record
================  =========================  ============  ======  =======  ==========  =================
reset-x, RTL      0 of 109 signals unknown   none unknown  pass    2c7bcac  2026-12-20  checks_placed.rst
power, placed     idle 67.0%                 15%           missed  930aad8  2026-12-20  checks_placed.rst
power, placed     partial 86.6%              40%           missed  930aad8  2026-12-20  checks_placed.rst
IR drop, placed   1.12% at full load         1.6%          met     066b9e4  2026-12-20  checks_placed.rst
IR drop, placed   1.40% at 1.25 times        2.0%          met     066b9e4  2026-12-20  checks_placed.rst
reset-x, RTL      0 of 109 signals unknown   none unknown  pass    eab8464  2026-12-20  checks_placed.rst
power, placed     idle 65.6%                 15%           missed  eab8464  2026-12-20  checks_placed.rst
power, placed     partial 86.7%              40%           missed  eab8464  2026-12-20  checks_placed.rst
IR drop, placed   1.23% at 1.25 times        2.0%          met     eab8464  2026-12-20  checks_placed.rst
power, placed     idle 46.7%                 15%           missed  7ff6140  2026-12-20  checks_placed.rst
power, placed     partial 77.5%              40%           missed  7ff6140  2026-12-20  checks_placed.rst
power, placed     idle 47.2%                 15%           missed  3931d32  2026-12-20  power_measurement.rst
power, placed     partial 77.4%              40%           missed  3931d32  2026-12-20  power_measurement.rst
power, placed     idle 16.8%                 15%           missed  8a20351  2026-12-20  power_idle.rst
power, placed     partial 58.8%              40%           missed  8a20351  2026-12-20  power_idle.rst
power, placed     idle 15.9%                 15%           missed  d78633d  2026-12-20  power_idle.rst
power, placed     partial 46.9%              40%           missed  d78633d  2026-12-20  power_idle.rst
power, placed     idle 15.1%                 15%           missed  bdba7be  2026-12-20  power_idle.rst
power, placed     partial 46.3%              40%           missed  bdba7be  2026-12-20  power_idle.rst
reset-x, RTL      0 of 125 signals unknown   none unknown  pass    bdba7be  2026-12-20  power_idle.rst
monitor, bench    3 of 3 idle cells          no error      pass    2b200c1  2026-12-21  gatesim_random_start.rst
power, routed     idle 24.5%                 15%           missed  3d8c47a  2026-12-21  power_clock_tree.rst
power, routed     partial 57.2%              40%           missed  3d8c47a  2026-12-21  power_clock_tree.rst
reset-x, RTL      0 of 125 signals unknown   none unknown  pass    cee854d  2026-12-21  rtl_buffer_read.rst
reset-x, RTL      0 of 128 signals unknown   none unknown  pass    14175bc  2026-12-21  rtl_register_events.rst
power, routed     idle 22.3%                 15%           missed  26be1f4  2026-12-22  routing_eleventh_pass.rst
power, routed     partial 49.8%              40%           missed  26be1f4  2026-12-22  routing_eleventh_pass.rst
IR drop, routed   1.05% at full load         1.6%          met     26be1f4  2026-12-22  routing_eleventh_pass.rst
IR drop, routed   1.31% at 1.25 times        2.0%          met     26be1f4  2026-12-22  routing_eleventh_pass.rst
reset-x, RTL      pass                       none unknown  pass    26be1f4  2026-12-22  routing_eleventh_pass.rst
power, routed     idle 22.2%                 15%           missed  396f547  2026-12-23  routing_twelfth_pass.rst
power, routed     partial 49.7%              40%           missed  396f547  2026-12-23  routing_twelfth_pass.rst
reset-x, RTL      pass                       none unknown  pass    396f547  2026-12-23  routing_twelfth_pass.rst
IR drop, routed   1.02% at full load         1.6%          met     396f547  2026-12-23  routing_twelfth_pass.rst
IR drop, routed   1.27% at 1.25 times        2.0%          met     396f547  2026-12-23  routing_twelfth_pass.rst
power, routed     idle 23.2%                 15%           missed  ecaadda  2026-12-25  routing_sixteenth_pass.rst
power, routed     partial 50.4%              40%           missed  ecaadda  2026-12-25  routing_sixteenth_pass.rst
reset-x, RTL      pass                       none unknown  pass    ecaadda  2026-12-25  routing_sixteenth_pass.rst
IR drop, routed   1.00% at full load         1.6%          met     ecaadda  2026-12-25  routing_sixteenth_pass.rst
IR drop, routed   1.25% at 1.25 times        2.0%          met     ecaadda  2026-12-25  routing_sixteenth_pass.rst
power, routed     idle 22.9%                 15%           missed  bba9689  2026-12-25  routing_seventeenth_pass.rst
power, routed     partial 50.2%              40%           missed  bba9689  2026-12-25  routing_seventeenth_pass.rst
reset-x, RTL      pass                       none unknown  pass    bba9689  2026-12-25  routing_seventeenth_pass.rst
IR drop, routed   1.00% at full load         1.6%          met     bba9689  2026-12-25  routing_seventeenth_pass.rst
IR drop, routed   1.25% at 1.25 times        2.0%          met     bba9689  2026-12-25  routing_seventeenth_pass.rst
================  =========================  ============  ======  =======  ==========  =================

The placed figures use the database of the flow run of the commit named in
the row (for the checks' own commits, 24f00e7), before the clock tree and
routing. The routed figures of 3d8c47a are those of the routed third pass,
whose clock trees take 10.7 of the 14.9 mW idle figure; those of 26be1f4
are of the routed and repaired eleventh pass, from ``make signoff``; those
of ecaadda are of the sixteenth pass, whose own checks ran by a script
with the Makefile's commands beside its GDS stage; those of bba9689 are of
the seventeenth pass, whose own checks ran the same way beside its record
run.
