#!/usr/bin/env python3
"""Write design.json from rtl/ and tb/files.txt."""
import json
import pathlib

ROOT = pathlib.Path(__file__).resolve().parent.parent

# List the RTL with the package first
rtl = sorted(p.relative_to(ROOT).as_posix() for p in (ROOT / "rtl").glob("*.sv"))
rtl.remove("rtl/csw_pkg.sv")
rtl.insert(0, "rtl/csw_pkg.sv")

bench_files = [line.strip() for line in (ROOT / "tb/files.txt").read_text().splitlines()
               if line.strip() and not line.startswith("#")]

tests = ["workload", "idle", "partial", "multicast", "order", "buffer_full", "hec", "spi",
         "bist", "chip_reset", "rx_reset", "tx_reset"]

design = {
    "top": "csw_chip",
    "files": rtl,
    "inc": [],
    "clocks": [
        {"port": "core_clk", "period_ns": 8.333, "target_ns": 8.333},
        {"port": "rx_clk", "period_ns": 10.0, "target_ns": 10.0},
        {"port": "tx_clk", "period_ns": 10.0, "target_ns": 10.0},
    ],
    "reset": {"port": "rst_n", "active": "low", "sync": False},
    "bench": {
        "top": "csw_tb",
        "files": bench_files,
        "inc": [],
        "data": ["tests/cases"],
        "seconds": 40,
        "timescale": "1ns/1ps",
        "plusargs": [f"+test={t}" for t in tests],
    },
    "spec": "doc/spec.rst",
    "model": "model/csw_model.py",
    "macros": ["RM_IHPSG13_1P_512x32_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"],
    "platform": "ihp-sg13g2",
    "flow": {"config": "flow/flow.mk", "sdc": ["constraints/csw_chip_func.sdc"]},
    "goal": {"figure": "bench_throughput_kcps", "claimed": None},
    "lineage": {"kind": "own", "documents": []},
}

(ROOT / "design.json").write_text(json.dumps(design, indent=2) + "\n")
print(f"design.json: {len(rtl)} RTL files, {len(bench_files)} bench files, {len(tests)} runs")
