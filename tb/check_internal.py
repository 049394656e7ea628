#!/usr/bin/env python3
"""Internal-state checks: the chip bench with its checks bound into the RTL."""
import argparse
import concurrent.futures
import json
import os
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CHECKS = "tb/csw_internal_checks.sv"

# The kit's pad models have inout pads, which Verilator cannot drive from the
# chip's input ports, so the pads are modelled in the bench
PADS = "tb/csw_pad_models.sv"
RUN_SECONDS = 600


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("PDK_ROOT is not set")
    refs = pathlib.Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
        refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v",
        refs / "sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v",
        refs / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        refs / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    ]
    for model in models:
        if not model.is_file():
            sys.exit(f"missing kit model {model}")
    return [str(model) for model in models]


def build(design, out, jobs):
    bench = design["bench"]
    sources = kit_models() + [PADS] + design["files"] + bench["files"] + [CHECKS]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench", "-j", str(jobs),
               "-Itb", "-Irtl"] + sources
    log = out / "build.log"
    print(f"check_internal: building {bench['top']} with {CHECKS} ({len(sources)} files)", flush=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(log.read_text()[-3000:])
        print(f"check_internal: build failed, see {log}")
        return None
    return out / "obj" / "bench"


def run(binary, out, test, period):
    log = out / f"{test}.log"
    command = [str(binary), f"+test={test}", f"+period_ns={period}"]
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_SECONDS)
        code = result.returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line]
    passed = code == 0 and "BENCH PASS" in lines and not failures
    return test, passed, code, lines, failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tests", nargs="*", help="bench runs (default: every run of design.json)")
    parser.add_argument("--out", default="build/internal")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    known = [plusarg.split("=", 1)[1] for plusarg in design["bench"]["plusargs"]]
    tests = args.tests or known
    for test in tests:
        if test not in known:
            sys.exit(f"unknown run {test}; design.json has {' '.join(known)}")
    period = design["clocks"][0]["period_ns"]

    out = (ROOT / args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    binary = build(design, out, args.jobs)
    if binary is None:
        print("INTERNAL CHECK FAIL build")
        return 1

    # Run the tests two at a time and print each as it ends
    failed = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, binary, out, test, period) for test in tests]
        for future in concurrent.futures.as_completed(futures):
            test, passed, code, lines, failures = future.result()
            for line in lines:
                if line.startswith("csw_tb: internal:"):
                    print(f"  {test}: {line[len('csw_tb: internal: '):]}")
            for line in failures[:8]:
                print(f"  {test}: {line}")
            print(f"check_internal: {test} {'PASS' if passed else 'FAIL'} (exit {code}, log {out / (test + '.log')})",
                  flush=True)
            if not passed:
                failed.append(test)

    if failed:
        print(f"INTERNAL CHECK FAIL {' '.join(sorted(failed))}")
        return 1
    print(f"INTERNAL CHECK PASS {len(tests)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
