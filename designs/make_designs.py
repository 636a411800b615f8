#!/usr/bin/env python3
"""Write designs/balsam_part.json and designs/balsam_cluster.json from the RTL tree."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

RUNS = [
    "+test=workload",
]


def sources(*folders):
    files = []
    for folder in folders:
        files += sorted(str(path.relative_to(ROOT)) for path in (ROOT / folder).glob("*.v"))
    return files


def bench_runs():
    cases = sorted((ROOT / "tests" / "cases").glob("*.json"))
    return ["+test=" + path.stem for path in cases] or RUNS


def design(top, files, bench_files, instance=None):
    bench = {
        "top": "balsam_tb",
        "files": bench_files,
        "inc": [],
        "data": ["build/bench"],
        "seconds": 40,
        "plusargs": bench_runs(),
    }
    if instance:
        bench["instance"] = instance
    clocks = [{"port": "clk_core", "period_ns": 0.714, "target_ns": 0.714}]
    if top == "balsam_cluster":
        clocks.append({"port": "clk_ctl", "period_ns": 10.0, "target_ns": 10.0})
    entry = {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": clocks,
        "reset": {"port": "rst_core_n", "active": "low", "sync": False},
        "bench": bench,
        "spec": "doc/interface.rst",
        "model": "model/balsam_model.py",
        "macros": ["fakeram_256x128", "fakeram_256x64"] + (["balsam_part"] if top == "balsam_cluster" else []),
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": [f"constraints/{top}.func.sdc"]},
        "goal": {"figure": "bench_symbols_per_cycle" if top == "balsam_cluster" else "bench_encode_cycles", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if top == "balsam_cluster":
        entry["more_resets"] = [{"port": "rst_ctl_n", "active": "low", "sync": False}]
    return entry


def main():
    tb = sorted(str(path.relative_to(ROOT)) for path in (ROOT / "tb").glob("*.sv"))
    part_files = sources("rtl/common", "rtl/part")
    top_files = sources("rtl/top")
    outputs = {
        "balsam_part": design("balsam_part", part_files, top_files + tb, instance="dut.u_part0"),
        "balsam_cluster": design("balsam_cluster", part_files + top_files, tb),
    }
    check = "--check" in sys.argv
    stale = []
    for name, entry in outputs.items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(entry, indent=2) + "\n"
        if check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)
    if stale:
        print("out of date, run designs/make_designs.py: " + ", ".join(stale))
        sys.exit(1)


if __name__ == "__main__":
    main()
