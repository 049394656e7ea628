RTL freeze
==========

The RTL is frozen at bdba7be: the files under ``rtl/`` and the list in
``design.json`` as they stand there. It is the RTL of the third layout pass,
which was synthesized, routed, streamed and run through the whole sign-off
(``routing_third_pass.rst``), and nothing under ``rtl/`` has changed since.

After the freeze, an RTL change needs a reason from a report, a review or a
failing test. Its commit names that reason, and a record in this folder
gives the report lines or the test, the change, and the bench, coverage and
mutant figures after it.

Reasons already on record
-------------------------

These reports call for RTL changes that were not made before the freeze.
Each may be taken up under the rule above.

=======================================  ==========================================  ==================================
Report                                   Finding                                     Record
=======================================  ==========================================  ==================================
``make power``, placed                   idle 15.1% and 25% unicast 46.3% of full    power_idle.rst
                                         load, against 15% and 40%
sign-off slack, routed third pass        setup -2.115 ns into a clock gate's enable  routing_third_pass.rst
                                         from port 6's ``result_known`` register
global routes, fourth pass               setup -1.182 ns from the transmit ports'    routing_third_pass.rst
                                         soft-reset registers through the
                                         out-of-service logic to the buffer SRAM
                                         addresses (about 9 ns of logic)
``register_paths``, fourth pass          taken up at 58cff2c: the out-of-service     rtl_out_of_service.rst
                                         bits, their OR and the transmit ports'
                                         soft resets come from registers
``register_paths``, fifth pass           taken up at cee854d: the read request and   rtl_buffer_read.rst
                                         the payload read address leave the
                                         transfer engines from registers
``flow/port_timing.tcl``, routed         transmit setup -1.041 ns at slow with four  routing_third_pass.rst
                                         delay stages, falling hold +0.220 ns at
                                         fast
=======================================  ==========================================  ==================================

The first two may also yield to layout: the clock tree of 7010920 takes
out most of the skew behind the second. The transmit delay chain cannot
lose a stage for setup without breaking the falling-data hold at fast
(0.26 ns a stage there), so that finding is for the clock tree at the
transmit port to settle before the RTL.
