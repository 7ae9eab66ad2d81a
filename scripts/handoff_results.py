#!/usr/bin/env python3
"""Sign-off results of one level for the hand-off, refused when they are
missing or when the layout has changed since the sign-off read it."""

import argparse
import hashlib
import json
import os
import shutil
import sys
import tomllib

# figures that the chip team asks for first
FIGURES = [
    "setup_slack_ns", "hold_slack_ns", "setup_slack_func_SS_ns", "hold_slack_func_FF_ns",
    "clock_latency_ns", "clock_skew_ns", "port_skew_ns", "clock_slew_ps",
    "clock_arrival_core_clk_func_SS_ns", "clock_arrival_core_clk_func_FF_ns",
    "clock_arrival_hclk_func_SS_ns", "clock_arrival_hclk_func_FF_ns",
    "ir_drop_pct", "ir_drop_mv", "power_mw", "drc_violations", "router_violations",
    "die_width_um", "die_height_um", "placed_cells", "all_levels_cells",
]

# worst paths copied from the sign-off's reports: mode, corner, report
PATHS = [("func", "SS", "setup.rpt"), ("func", "FF", "hold.rpt")]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def judged_layout(config):
    with open(config, "rb") as handle:
        files = tomllib.load(handle).get("files", {})
    return [files[key] for key in ("def", "gds") if key in files]


def stale(report_path, report, layout):
    """Reasons why the results do not describe the layout as it is now."""
    reasons = []
    report_time = os.path.getmtime(report_path)
    for path in layout:
        if not os.path.exists(path):
            reasons.append(f"{path} is missing")
            continue
        if os.path.getmtime(path) > report_time:
            reasons.append(f"{path} is newer than {report_path}")
        recorded = report.get("inputs", {}).get(path)
        if recorded is None:
            reasons.append(f"{report_path} names no {path} among its inputs")
        elif recorded != sha256(path):
            reasons.append(f"{path} is not the file that the sign-off read")
    return reasons


def summary(report, results):
    lines = [f"{report['name']}: {report['verdict']}" + (" (release)" if report.get("release") else ""), ""]
    for name, check in report["checks"].items():
        lines.append(f"{check['status']:5} {name}")
        for item in check["items"]:
            if item["status"] not in ("pass", "n/a"):
                lines.append(f"      {item['status']} {item['name']}: {item['text']}")
    if report.get("not_run"):
        lines.append(f"not run: {', '.join(report['not_run'])}")

    lines += ["", "figures"]
    for name in FIGURES:
        if name in report["figures"]:
            lines.append(f"  {name} = {report['figures'][name]:.6g}")

    for mode, corner, file in PATHS:
        path = os.path.join(results, "timing", mode, corner, file)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            text = [line.rstrip("\n") for line in handle]
        first = next((index for index, line in enumerate(text) if line.startswith("Startpoint")), 0)
        last = next((index for index in range(first, len(text)) if "slack (" in text[index]), len(text) - 1)
        lines += ["", f"worst path, {mode} {corner} ({file})"] + text[first:last + 1]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="the sign-off configuration, signoff/LEVEL.toml")
    parser.add_argument("results", help="the sign-off's output folder, build/signoff/LEVEL")
    parser.add_argument("out", help="folder for report.json and the summary")
    args = parser.parse_args()

    report_path = os.path.join(args.results, "report.json")
    if not os.path.exists(report_path):
        print(f"handoff: FAIL no sign-off results at {report_path}; run the sign-off of {args.config} first",
              file=sys.stderr)
        return 1
    with open(report_path) as handle:
        report = json.load(handle)
    layout = judged_layout(args.config)
    if not layout:
        print(f"handoff: FAIL {args.config} names no layout under [files]", file=sys.stderr)
        return 1
    reasons = stale(report_path, report, layout)
    if reasons:
        print(f"handoff: FAIL the sign-off results in {args.results} are older than the layout:", file=sys.stderr)
        for reason in reasons:
            print(f"  {reason}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    shutil.copyfile(report_path, os.path.join(args.out, "report.json"))
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write(summary(report, args.results))
    print(f"handoff: {report['name']} sign-off {report['verdict']}, results of {', '.join(layout)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
