#!/usr/bin/env python3
"""Engine insertion and worst hold paths, engine alone and flat"""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from checklib import CheckFailed, main_wrapper, need_file, netlist_cells, progress, run_tool  # noqa: E402

SCRIPT = Path(__file__).resolve().parent / "flat_clock.tcl"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--engine-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="with CORNER in the path")
    parser.add_argument("--engine-spef", required=True, help="with CORNER in the path")
    parser.add_argument("--top-sdc", default="constraints/bvh_builder.sdc")
    parser.add_argument("--engine-sdc", default="constraints/bvh_engine.sdc")
    parser.add_argument("--slow-lib", action="append", default=[])
    parser.add_argument("--fast-lib", action="append", default=[])
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--engine-lef", required=True, help="abstract of the engine, for the top alone")
    parser.add_argument("--engine-slow-lib", required=True, help="timing view of the engine at SS")
    parser.add_argument("--engine-fast-lib", required=True, help="timing view of the engine at FF")
    parser.add_argument("--path-from", default="", help="start of a hold path reported in every session")
    parser.add_argument("--path-to", default="", help="end of that path")
    parser.add_argument("--timer", required=True, help="timer wrapper: SCRIPT LOG THREADS")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--period-ps", type=int, default=1000)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Check the inputs
    for corner in ("SS", "FF"):
        need_file(args.top_spef.replace("CORNER", corner), "top parasitics")
        need_file(args.engine_spef.replace("CORNER", corner), "engine parasitics")
    need_file(args.top_netlist, "top netlist")
    need_file(args.engine_netlist, "engine netlist")
    instances = sorted(name for name, master in netlist_cells(args.top_netlist).items() if master == "bvh_engine")
    if not instances:
        raise CheckFailed(f"{args.top_netlist} holds no bvh_engine")

    # Time the engine alone and the flat design at each corner
    for corner in ("SS", "FF"):
        libraries = args.slow_lib if corner == "SS" else args.fast_lib
        engine_spef = str(Path(args.engine_spef.replace("CORNER", corner)).resolve())
        view = args.engine_slow_lib if corner == "SS" else args.engine_fast_lib
        top_spef = Path(args.top_spef.replace("CORNER", corner)).resolve()
        sessions = {
            "engine": ([args.engine_netlist], f". {engine_spef}", "bvh_engine", args.engine_sdc),
            "top": ([args.top_netlist], f". {top_spef}", "bvh_builder", args.top_sdc),
            "flat": ([args.engine_netlist, args.top_netlist],
                     " ".join([f". {top_spef}"]
                              + [f"{instance} {engine_spef}" for instance in instances]),
                     "bvh_builder", args.top_sdc),
        }
        for name, (netlists, spefs, top, sdc) in sessions.items():
            os.environ.update({
                "PORT_TIMING_LEFS": " ".join(args.lef + ([args.engine_lef] if name == "top" else [])),
                "PORT_TIMING_LIBS": " ".join(libraries + ([view] if name == "top" else [])),
                "PORT_TIMING_NETLISTS": " ".join(str(Path(path).resolve()) for path in netlists),
                "PORT_TIMING_TOP": top,
                "PORT_TIMING_SPEF": spefs,
                "PORT_TIMING_MODE": "func",
                "PORT_TIMING_PERIOD": str(args.period_ps),
                "PORT_TIMING_SDC": str(Path(sdc).resolve()),
                "PORT_TIMING_CORNER": corner,
                "PORT_TIMING_INSTANCES": "",
                "PORT_TIMING_OUT": str(out / f"{name}_{corner}_ports.csv"),
                "FACTS_OUT": str(out),
                "FACTS_NAME": f"{name}_{corner}",
                "FACTS_ENGINES": "." if name == "engine" else " ".join(instances),
                "FACTS_FROM": args.path_from if name != "engine" else "",
                "FACTS_TO": args.path_to if name != "engine" else "",
            })
            progress(f"timing {name} at {corner}")
            log = out / f"{name}_{corner}.log"
            code, text = run_tool([args.timer, str(SCRIPT), str(out / f"{name}_{corner}.timer.log"), str(args.threads)],
                                  log, 900)
            if code != 0 or not re.search(r"^flat clock: wrote the worst hold paths", text, re.M):
                raise CheckFailed(f"the timer exited with {code} on {name} at {corner}; see {log}")
            progress(f"{name} at {corner}: " + re.search(r"^worst slack min .*$", text, re.M)[0])


if __name__ == "__main__":
    main_wrapper(main)
