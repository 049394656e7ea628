Power check: windows and clock gate activity
============================================

Before the RTL was changed for power, the power check itself was examined on
the placement of 3931d32 (``FLOW_THREADS=4 make -f flow/flow.mk place``). Two
questions were open: whether the check still measured the windows that the
bench plays, and whether the timer charged the flip-flops behind a closed
clock gate at the full clock rate.

Stale windows
-------------

``make power CHECK_ODB=build/flow/place.odb`` stopped before measuring::

    FAIL scripts/power_workloads.txt: the +test=workload window is 25000 to 65000 ns in its case file
    FAIL scripts/power_workloads.txt: the +test=partial window ends at 26500 ns by its case file

The bench run time work had shortened the workload warm-up and regenerated
the cases, so the workload window now runs from 25 to 65 us after the first
cell boundary and the partial window ends at 26.5 us. The check's own
comparison with the case files caught both. ``scripts/power_workloads.txt``
and the bad case ``tests/cases/power/idle_under_traffic.txt`` now carry the
new windows (572fdc7). The load offered in the partial window is 24.5% of
the receive lines, unicast.

Clock gate activity
-------------------

OpenSTA takes the activity of a pin on the clock network from the clock
when the pin is a clock pin of an ideal clock, so a flip-flop behind a gate
that stays closed could be charged for its clock pin in every cycle. A probe
of one gate, one flip-flop behind it and one beside it, with a SAIF in which
the gate stays closed for 1 us
(``openroad -exit tests/cases/power/gated_clock_probe.tcl``), printed::

    u_enable/Q: 0.00000e+00 0.000 saif
    u_gate/CLK: 2.40010e+08 0.500 clock
    u_gate/GATE: 0.00000e+00 0.000 saif
    u_gate/GCLK: 0.00000e+00 0.000 saif
    u_gated/CLK: 0.00000e+00 0.000 saif
    u_free/CLK: 2.40010e+08 0.500 clock
     6.429461e-06 0.000000e+00 4.762565e-10 6.429937e-06 u_enable
     6.429461e-06 0.000000e+00 4.762565e-10 6.429937e-06 u_free
     1.831987e-06 0.000000e+00 4.223770e-10 1.832410e-06 u_gate
     0.000000e+00 0.000000e+00 4.740490e-10 4.740490e-10 u_gated

The clock network stops at the gate's output. The gate's own clock pin takes
the clock's activity, which is right because that clock runs, and every pin
behind the gate takes the SAIF's. The same question was put to the whole
chip with ``scripts/power_gate_activity.tcl``, in a session set up as the
check's, on the idle window's SAIF. On the placement of 8a20351::

    856 clock gates, 809 closed through the window, 15708 pins behind them
        856  gate GCLK, saif
        639  gate CLK, saif
      15708  leaf of a closed gate, no transitions, saif
        217  gate CLK, clock

On 3931d32 an earlier form of the script, with the same queries, gave 825
gates, 745 of them closed through the window, and 13,514 pins behind them,
all from the SAIF with no transitions. The 610 gates clocked straight from a
root were charged the clock's activity on their clock pins.

The measurement is therefore right, and the check was not changed in this
respect. What the figures call sequential power in the idle window was real:
flip-flops that are not behind a gate, or whose gate opens, and the data
pins of gated flip-flops whose inputs move (see runs/power_idle.rst). The
closed gates' own clock pins cost 1.43 mW of the 15.2 mW idle figure.

Per-instance table
------------------

The check now writes the power of every instance of each run and the sums
by register (``build/power/NAME.instances.tsv`` and ``NAME.groups.txt``) and
prints the twelve largest groups of the idle and partial runs. The first
run on 3931d32 (``python3 scripts/check_power.py --odb
build/base/place.odb --out build/power_base --threads 4``, the check of
``make power`` with four threads, on a copy of the placement) gave::

    workload      40.00   32.207   17.820   11.630    2.761    1.956  139.397    100.0%
    idle          12.00   15.198   11.486    1.929    1.782    0.003  135.394    100.0%
    partial       26.50   24.941   14.552    7.920    2.470    0.192  135.791    100.0%
    idle standard-cell power is 47.2% of full load (limit 15%): missed
    partial standard-cell power is 77.4% of full load (limit 40%): missed
    largest groups of the idle run (mW, instances):
         2.301   84098  (logic and buffers)
         1.961    1056  u_core.g_port[*].u_rx_port.u_fifo.memory[*]
         1.649     256  u_core.g_port[*].u_rx_port.u_delineation.u_hec.header[*]
         1.433     825  (clock gates)
         1.317     224  u_core.g_port[*].u_tx_port.u_framer.shift_data[*]
         0.524      64  u_core.g_port[*].u_rx_port.u_delineation.window[*]

The columns are the window in us, then standard-cell, sequential,
combinational and clock-network power, SRAM and pads in mW, and the share of
pins annotated. The ``u_hec.header`` registers are the low 32 bits of the
receive window, named after the HEC unit's input that they drive. The
receive FIFO words are behind their gates, but their data pins follow the
window, which shifted on every nibble of every idle cell.

Not checked
-----------

The probe and the queries cover ideal clocks only. Whether the buffers of a
built clock tree behind each gate also take the SAIF's activity has not been
run, so the check must be probed again on ``build/flow/final.odb``.
