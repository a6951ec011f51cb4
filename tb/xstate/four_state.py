#!/usr/bin/env python3
"""Four-state run from reset, on the RTL and on the routed top with its partitions."""

import argparse
import os
import re
import shlex
import subprocess
import sys


def run(name, command, files, out, timeout):
    """One run; returns its verdict line."""
    with open(os.path.join(out, f"{name}.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    log = os.path.join(out, f"{name}.log")
    with open(log, "w") as handle:
        try:
            status = subprocess.run(shlex.split(command), stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return False, f"still running after {timeout} s"
        except OSError as error:
            return False, f"simulator did not start: {error}"
    with open(log) as handle:
        text = handle.read()
    for line in text.splitlines():
        if line.startswith(("FAULT", "traffic", "scan_out")):
            print(f"  {name}: {line}")
    verdict = re.search(r"^FOUR-STATE (PASS|FAIL): (.*)$", text, re.M)
    if verdict is None:
        tail = " / ".join(text.strip().splitlines()[-3:])
        return False, f"no verdict, simulator exit {status}: {tail}"
    if verdict.group(1) == "PASS" and status == 0:
        return True, verdict.group(2)
    first = re.search(r"^FAULT at (.*)$", text, re.M)
    return False, first.group(1) if first else verdict.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL sources")
    parser.add_argument("--top", help="routed netlist of the top level")
    parser.add_argument("--bank", help="routed netlist of the partition")
    parser.add_argument("--cells", required=True, help="file list of the cell models")
    parser.add_argument("--sram", required=True, help="SRAM model")
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--simulate-rtl", required=True, help="simulator command, reading OUT/rtl.f")
    parser.add_argument("--simulate-netlist", help="simulator command, reading OUT/netlist.f")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    where = {"rtl": "RTL", "netlist": f"netlist {args.top}"}
    runs = [("rtl", args.simulate_rtl, args.rtl)]
    if args.simulate_netlist is not None:
        runs.append(("netlist", args.simulate_netlist, [args.bank, args.top]))

    failures = []
    for name, command, design in runs:
        missing = [path for path in [args.cells, args.sram, args.bench] + design if not path or not os.path.isfile(path)]
        if missing:
            failures.append(f"{where[name]}: {missing[0] or 'a netlist'} is missing")
            continue
        if not command.strip():
            failures.append(f"{where[name]}: no simulator command is set")
            continue
        with open(args.cells) as handle:
            cells = [line.strip() for line in handle if line.strip()]
        passed, text = run(name, command, cells + [args.sram] + design + [args.bench], args.out, args.timeout)
        print(f"{name:<8} {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            failures.append(f"{where[name]}: {text}")

    if failures:
        print(f"FOUR-STATE FAIL {'; '.join(failures)}")
        sys.exit(1)
    print(f"FOUR-STATE PASS {', '.join(name for name, _, _ in runs)}")


if __name__ == "__main__":
    main()
