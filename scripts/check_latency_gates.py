#!/usr/bin/env python3
import json
import os
import sys

REPORT = os.environ.get("REPORT", "build/signoff/full/report.json")
# Layout files the report must be newer than
NETLISTS = os.environ.get("NETLISTS", "build/flow/final/final.v build/flow/final/final.odb").split()
# The patched bench of the ECO names its runs with their case lists
RUNS = os.environ.get("LATENCY_RUNS", "test=latency,offset=0 test=latency,offset=3").split()


def verdict(ok, text):
    print(f"{'PASS' if ok else 'FAIL'} latency gates: {text}")
    sys.exit(0 if ok else 1)


def main():
    # Sign-off's gatesim runs every bench run, the two latency runs among
    # them, on the synthesised and on the final netlist, so the result is
    # read from its report rather than simulated a second time.
    print("sign-off's gatesim covers the latency runs on the final netlist; reading its result from", REPORT)
    if not os.path.isfile(REPORT):
        verdict(False, f"no sign-off report {REPORT}; the full sign-off run has not been made")
    try:
        with open(REPORT) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        verdict(False, f"{REPORT} cannot be read: {error}")

    if "gatesim" in report.get("not_run", []):
        verdict(False, "gatesim was not run in this report")
    gatesim = report.get("checks", {}).get("gatesim")
    if not isinstance(gatesim, dict) or not isinstance(gatesim.get("items"), list):
        verdict(False, "the report has no gatesim items")

    # STALE REPORT
    for netlist in NETLISTS:
        if not os.path.isfile(netlist):
            verdict(False, f"no {netlist} to date the report against")
        if os.path.getmtime(netlist) > os.path.getmtime(REPORT):
            verdict(False, f"{netlist} is newer than the report")

    # LATENCY RUNS
    # Items are named NETLIST/RUN. The final netlist's must pass, and its
    # build too; the synthesised netlist's are shown beside them.
    items = {str(item.get("name")): item for item in gatesim["items"]}
    failed = []
    build = items.get("final/build")
    if build is not None and build.get("status") != "pass":
        failed.append(f"final/build is {build.get('status')}: {build.get('text', '')}")
    for run in RUNS:
        for netlist in ("synth", "final"):
            item = items.get(f"{netlist}/{run}")
            if item is not None:
                print(f"  {item.get('status', '?'):5} {netlist}/{run}: {item.get('text', '')}")
        item = items.get(f"final/{run}")
        if item is None:
            failed.append(f"no gatesim item final/{run}")
        elif item.get("status") != "pass":
            failed.append(f"final/{run} is {item.get('status')}")
    if failed:
        verdict(False, "; ".join(failed))
    verdict(True, "both latency runs pass in gatesim on the final netlist")


if __name__ == "__main__":
    main()
