Runs
====

Each run that decided something has its own record in this folder. WNS and
TNS are for ``core_clk`` register paths at the slow corner with 5% OCV and
0.25 ns uncertainty, with ideal clocks until the clock tree is built. Hold is
the worst hold slack of the functional mode. Area is the standard-cell area
(without pads and SRAMs). A commit with a plus sign ran with uncommitted flow
changes on top of it. Bench runs are in bench_and_mutants.rst, bench_second_review.rst and
bench_time.rst.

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
=======================  =========  =========  =========  ========  =========  =========  =========  ==========  ========================

The global placement area is the placer's own figure (cells and buffers as
placed). The ``map`` placement was a comparison run, so its overflow and area
were not kept. The row marked 4 is ``&nf`` with the four-input NAND, NOR, AND
and OR cells withheld from the mapper. The first synthesis of the whole chip, on an earlier commit,
is recorded in first_synthesis.rst.
