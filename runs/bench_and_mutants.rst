Bench and mutants on the RTL
============================

Run: ``signoff run signoff/csw_chip.toml -j 8 --only design,bench,mutants``
on commit 73f4220 with the bench of ff321db (LANES = 4).

Result
------

::

    PASS  design       14 of 14 items passed
    PASS  bench        17 of 17 items passed
    PASS  mutants      2 of 2 items passed, 449 s
    figures: bench_throughput_kcps=7547 bench_window_slots=40 bench_window_passes=240

=====================  ===========  ==========
Figure                 Value        Bar
=====================  ===========  ==========
throughput             7547 kcps    7500
passes a slot          6.000        6
bench run time         30.4 s       40 s
mutants, all           27 of 30     26 of 30
mutants, control       19 of 20     14 of 20
=====================  ===========  ==========

The run time is sign-off's own measure on a lightly loaded machine. Inside the
mutants run, with other jobs on the machine, the same runs took 37.4 s.

Before this run the bench took 56 s and buffer_full failed: the reference
model predicted 3 discards on port 1 and the chip made 11. The model then
followed the specification more closely (slots used in turn, lazy free, the
open mask latched at the selection, the defer rule's age condition) and
predicted 11. The counters are checked exactly against the bench's own count
of discards; the model only sets the expected figure's tolerance.

The first mutant campaign caught 27 of 30 and 15 of 20. New checks followed
for three survivors: the BIST must finish within 1.25 times its 5,200 cycles,
PASS_COUNT must read 1 after a single cell, and the HEC run takes all eight
ports through loss of delineation.

Survivors
---------

None of the four survivors of the last campaign changes anything at the pins
in a way the bench can aim at. They stay as listed weaknesses.

======  =====================================================  ==================================================
Number  Mutant                                                 Why no run catches it
======  =====================================================  ==================================================
18      one bit of a stored return's port inverted              sorter position 15 never holds a copy at L = 4
                                                               (at most 12 valid inputs)
29      the late-winner window ends a cycle early               a late winner of the last pass is held back only
                                                               as the second entry of a full queue, so the line
                                                               never idles
30      a concentrator node's upper request taken as stuck      needs seven winners and four lane copies in one
                                                               pass, which no run produced
95      a port's lookup-known flag stuck at 1                   the lookup always returns long before the cell's
                                                               last word
======  =====================================================  ==================================================

The Murphi counterexample C1 (the plain defer rule livelocks) has a bench
check, but a chip built with the plain rule still passes every run: the loop
needs a transfer to start in the one cycle between a trap and the next
selection, which the pins cannot time. C2 (the open mask read again at the
commit) has no run for the same reason. Both are covered by the models only.
