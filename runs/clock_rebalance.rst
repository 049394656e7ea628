Receive clock balance on the global routes
==========================================

Runs: sessions on the twelfth pass's global-route database
(``6_global_route.odb`` of the clean-checkout ``make signoff`` of 396f547,
``runs/routing_twelfth_pass.rst``), with the global routes' parasitics.
Each figure below names the script that printed it.

Why
---

The repair stage of the twelfth pass inserted 6,807 hold buffers. Read
path by path (``runs/routing_twelfth_pass.rst``, "Hold on the routed
database"), 1,124 of the 2,163 endpoints that miss hold at the fast corner
on the routed database are in the receive ports, where registers of the
ungated branch of ``rx_clk`` launch into registers behind the receive
clock gates. The global routes already show it
(``scripts/hold_endpoints.tcl`` in the form of the trial, fast corner,
global-route parasitics):

::

    HOLD GR fast: worst -0.944 ns, 2301 failing endpoints
    endpoints by unit: u_core.g_port[].u_rx_port 1248, u_core.g_port[].u_ingress 583,
      u_core.u_grant.g_output[] 265, u_core.g_port[].u_tx_port 53, ...

The clock pins' arrivals at fast on the same routes, by branch (a session
that wrote each register's arrival and the clock gate above it):

=====================  =========  =======  ========  =======
clock, branch          registers  minimum  median    maximum
=====================  =========  =======  ========  =======
``rx_clk`` ungated     128        0.811    1.138     1.370
``rx_clk`` gated       1,506      1.458    1.833     2.003
``core_clk`` ungated   212        0.951    1.327     1.458
``core_clk`` gated     14,210     1.022    1.508     2.359
``tx_clk`` ungated     82         0.970    1.129     1.234
``tx_clk`` gated       456        1.117    1.351     1.443
=====================  =========  =======  ========  =======

Of the failing pairs, 1,184 run from an ungated ``rx_clk`` register to a
gated one (median clock skew 0.904 ns), 924 between two gated ``core_clk``
registers (0.370 ns), 59 from ungated to gated ``core_clk`` registers, 42
between gated ``rx_clk`` registers and 23 from ungated to gated ``tx_clk``
registers. Without the skew the median failing path has 0.347 ns of hold
to spare. The tree stage balances the receive gates as sinks of the
receive tree; the registers below them come a gate and a subtree later,
and the upper nets of the gated branch detour by two to three times in
the global routes.

The step
--------

``flow/clock_rebalance.tcl``, a stage of its own after the buffering
repair on the global routes (``6_3_global_route_buffered.odb`` to
``6_global_route.odb``), times the fast corner on the global routes. It
gives each leaf net of the ungated receive branch a ``sg13g2_buf_4`` in
front of its registers and delay cells before that buffer, until the
leaf's latest register comes within 0.1 ns under the median of the gated
receive registers. The 32 registers that take the receive data pins keep
their clock, since the pin timing is budgeted on it; so do the scan
lockup latches on the branch. The ``core_clk`` gates are left to the
tree stage's balance.

Result on the global routes
---------------------------

A first form of the step (a trial script, the same rule) on the twelfth
pass's global routes:

::

    gated rx registers 1506, min 1.633 median 2.047 max 2.235; target 1.947   (late arrivals)
    cells added: sg13g2_buf_4 29 sg13g2_dlygate4sd3_1 64 sg13g2_dlygate4sd2_1 8
    before: hold worst -0.944 ns, 2301 failing endpoints
    after: hold worst -0.905 ns, 1171 failing endpoints

The ungated receive registers (96 of them delayed) then arrive at 0.913
to 1.986 ns, median 1.875 ns. ``scripts/hold_endpoints.py`` on the lists
before and after: the receive ports go from 1,248 failing endpoints to
179; the ingress ports (583), the grant unit (265) and the transmit ports
(53) are unchanged.

``scripts/gr_mode_timing.tcl`` (in the trial's form) on the databases
before and after:

=========================================  ==============  ==============
Check, global-route parasitics             before          after
=========================================  ==============  ==============
func, setup at slow, ``core_clk``          10 failing,     10 failing,
                                           -0.546 ns       -0.546 ns
func, setup at slow, ``rx_clk``            0 failing       0 failing
shift, hold at fast                        2,244 failing,  1,172 failing,
                                           -0.944 ns       -0.905 ns
=========================================  ==============  ==============

The step costs 101 cells on a branch that runs whenever ``rx_clk`` runs,
idle included; their power was not measured.

Delaying whole clock gates: tried, not taken
--------------------------------------------

``scripts/gate_rebalance_trial.tcl`` took the database after the step
above and, with both corners loaded, looked at the 873 leaf clock gates;
the registers of 179 of them launch a hold miss. It delayed a gate's
output where its registers' launch setup slack at slow and their own
capture hold slack left room, which was so for 35:

::

    before: hold worst -1.401 ns, 1208 failing; setup worst -0.546 ns, 10 failing
    leaf gates considered 873, delayed 35
    cells added: sg13g2_dlygate4sd1_1 27 sg13g2_dlygate4sd2_1 8
    after: hold worst -1.401 ns, 1171 failing; setup worst -0.546 ns, 10 failing

Most gates whose registers launch a miss also capture one (capture hold
slack below zero), so a delay behind the whole gate has no room: the
misses between gated ``core_clk`` registers are spread inside the gates'
groups, not between them. The trial is not part of the flow. (The
two-corner session's worst of -1.401 ns against -0.905 ns with the fast
corner alone was not looked into.)

Not done
--------

The step has not been taken through detailed routing, the repair stage or
sign-off. The hold misses between gated ``core_clk`` registers (924 on
the global routes; 227 of them launched behind one gate of the grant
unit's output queues) remain for the repair stage.
