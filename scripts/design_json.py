#!/usr/bin/env python3
"""Writes designs/NAME.json for each level from the files in rtl/, tb/ and model/.

Run `make designs` after adding or removing an RTL file; the JSON files are
committed with this generator.
"""

import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

BENCH_FILES = ["model/dir_model.sv", "tb/ailanthus_dir_tb.sv"]
BENCH_RUNS = [
    "+test=workload",
    "+test=random +seed=1",
    "+test=idle",
    "+test=fence",
    "+test=reset_core",
    "+test=reset_apb",
    "+test=reset_both",
    "+test=ecc",
    "+test=protocol",
    "+test=apb",
    "+test=phases",
    "+test=slots",
]


def rtl(pattern):
    return sorted(str(path.relative_to(ROOT)) for path in ROOT.glob(f"rtl/{pattern}"))


def level_files(level):
    package = ["rtl/dir_pkg.sv"]
    if level == "dir_bank":
        own = rtl("dir_bank*.sv") + rtl("dir_ecc_*.sv")
        return package + own + ["rtl/dir_clock_gate.sv", "rtl/dir_sram_256x128.sv", "rtl/dir_sram_256x32.sv"]
    if level == "txn_tracker":
        return package + rtl("txn_*.sv") + ["rtl/dir_clock_gate.sv", "rtl/dir_sram_256x64.sv"]
    return package + [path for path in rtl("*.sv") if path not in package]


def design(level):
    files = level_files(level)
    everything = level_files("ailanthus_dir")
    clocks = [{"port": "clk", "period_ns": 0.8333, "target_ns": 0.8333}]
    bench = {
        "top": "ailanthus_dir_tb",
        "files": BENCH_FILES,
        "inc": [],
        "data": [],
        "seconds": 40,
        "plusargs": BENCH_RUNS,
    }
    entry = {
        "top": level,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_n", "active": "low", "sync": level != "ailanthus_dir"},
        "bench": bench,
        "spec": "doc/spec.rst",
        "model": "model/dir_model.sv",
        "macros": [],
        "platform": "asap7",
        "flow": {"config": None, "sdc": [f"constraints/{level}.func.sdc"]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "ailanthus_dir":
        clocks.append({"port": "apb_pclk", "period_ns": 10.0, "target_ns": 10.0})
        entry["more_resets"] = [{"port": "apb_presetn", "active": "low", "sync": False}]
        entry["macros"] = ["dir_bank", "txn_tracker", "fakeram_256x128", "fakeram7_256x32", "fakeram_256x64"]
    else:
        instance = "dut.u_bank0" if level == "dir_bank" else "dut.u_tracker"
        bench["files"] = [path for path in everything if path not in files] + BENCH_FILES
        bench["instance"] = instance
        entry["macros"] = ["fakeram_256x128", "fakeram7_256x32"] if level == "dir_bank" else ["fakeram_256x64"]
    return entry


# The second revision reads the sources from the copy that make patches with
# the change order, so its descriptions name that copy.
ECO_TREE = "build/eco/src/tree/"
ECO_LEVELS = ("dir_bank", "ailanthus_dir")


def in_copy(path):
    return ECO_TREE + path if path.split("/")[0] in ("rtl", "tb", "model") else path


def eco_design(level):
    entry = design(level)
    entry["files"] = [in_copy(path) for path in entry["files"]]
    entry["bench"]["files"] = [in_copy(path) for path in entry["bench"]["files"]]
    entry["bench"]["inc"] = [ECO_TREE.rstrip("/")]
    entry["model"] = in_copy(entry["model"])
    return entry


def main():
    written = [(level, design(level)) for level in ("dir_bank", "txn_tracker", "ailanthus_dir")]
    written += [(f"{level}_eco", eco_design(level)) for level in ECO_LEVELS]
    for name, entry in written:
        path = ROOT / "designs" / f"{name}.json"
        path.parent.mkdir(exist_ok=True)
        path.write_text(json.dumps(entry, indent=1) + "\n")
        print(f"wrote {path.relative_to(ROOT)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
