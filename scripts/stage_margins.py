#!/usr/bin/env python3
import argparse
import json
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORTS = ROOT / "build/flow/reports/asap7/dorris_iq/base"
LOGS = ROOT / "build/flow/logs/asap7/dorris_iq/base"
ECO_LOG = ROOT / "build/flow/logs/asap7/dorris_iq/eco/7_eco.log"
SIGNOFF = ROOT / "build/signoff/dorris_iq/report.json"

# stage, reports written by the flow, metrics file and key prefix, judged
# Where a stage writes more than one report, the newest holds its last figures: the flow's own clock
# tree and final reports are written after the stock ones, with repair and per-corner parasitics.
# The flow times the detailed route only once it is extracted, in the routed variant's final report. The
# final stage is the ECO round's, whose reports can lie in a folder of their own.
# The last field names where the stage's WNS before its own timing repair is read: a report the flow
# writes ahead of the repair, the ECO round's log line for the routed database, or the stage itself
# where it repairs nothing. Placement is the first stage, so nothing measures a loss into it.
STAGES = [
    ("placement", ["3_detailed_place.rpt"], "3_5_place_dp.json", "detailedplace", True, None),
    ("clock tree", ["4_cts_final.rpt", "4_clock_tree.rpt"], "4_1_cts.json", "cts", True, "4_cts_unrepaired.rpt"),
    ("global route", ["5_global_route.rpt"], "5_1_grt.json", "globalroute", True, "5_1_grt_unrepaired.rpt"),
    ("detailed route", ["5_detailed_route.rpt", "5_route.rpt", "6_final_timing.rpt"], "5_2_route.json",
     "detailedroute", False, "same"),
    ("final", ["6_finish.rpt", "6_final_timing.rpt"], "6_report.json", "finish", False, "eco log"),
]


def number(text):
    value = float(text)
    return value if math.isfinite(value) else None


def from_report(path):
    text = path.read_text()
    slack = re.search(r"^worst slack max (\S+)", text, re.M)
    total = re.search(r"^tns max (\S+)", text, re.M)
    if not slack or not total:
        return None
    return number(slack.group(1)), number(total.group(1))


def from_metrics(path, prefix):
    metrics = json.loads(path.read_text())
    slack = metrics.get(f"{prefix}__timing__setup__ws")
    total = metrics.get(f"{prefix}__timing__setup__tns")
    if not isinstance(slack, (int, float)) or not isinstance(total, (int, float)):
        return None
    return float(slack), float(total)


def from_eco_log(path):
    found = re.search(r"FLW-0981\] routed: setup WNS (\S+) TNS (\S+) ps", path.read_text())
    if not found:
        return None
    return number(found.group(1)), number(found.group(2))


def cell(value, digits=1):
    return "n/a" if value is None else f"{value:.{digits}f}"


def main():
    arguments = argparse.ArgumentParser(description="Setup WNS and TNS per stage of the flow against sign-off.")
    arguments.add_argument("--reports", default=str(REPORTS))
    arguments.add_argument("--logs", default=str(LOGS))
    arguments.add_argument("--final-reports", help="reports of the final stage (default: --reports)")
    arguments.add_argument("--eco-log", default=str(ECO_LOG), help="the ECO round's log, for the routed WNS it reads")
    arguments.add_argument("--signoff", default=str(SIGNOFF))
    arguments.add_argument("--out", help="write the table here as reStructuredText")
    options = arguments.parse_args()

    # STAGES
    rows = []
    misses = []
    for stage, reports, metrics, prefix, judged, unrepaired in STAGES:
        folder = options.final_reports if stage == "final" and options.final_reports else options.reports
        before = None
        if unrepaired == "eco log":
            log = Path(options.eco_log)
            figures = from_eco_log(log) if log.is_file() else None
            if figures is None or figures[0] is None:
                misses.append(f"{stage}: no routed setup WNS (FLW-0981) in {log}")
            else:
                before = figures[0]
        elif unrepaired not in (None, "same"):
            path = Path(options.reports) / unrepaired
            figures = from_report(path) if path.is_file() else None
            if figures is None or figures[0] is None:
                misses.append(f"{stage}: no setup worst slack before repair in {path}")
            else:
                before = figures[0]
        report_paths = [Path(folder) / report for report in reports]
        existing = [path for path in report_paths if path.is_file()]
        metrics_path = Path(options.logs) / metrics
        figures = None
        if existing:
            report_path = max(existing, key=lambda path: path.stat().st_mtime)
            figures, source = from_report(report_path), report_path
        elif metrics_path.is_file():
            figures, source = from_metrics(metrics_path, prefix), metrics_path
        else:
            misses.append(f"{stage}: none of {', '.join(reports)} in {options.reports}, nor {metrics_path}")
            rows.append([stage, before, None, None, judged, "missing"])
            continue
        if figures is None or figures[0] is None:
            misses.append(f"{stage}: no setup worst slack and TNS in {source}")
            rows.append([stage, before, None, None, judged, "unparsed"])
            continue
        if unrepaired == "same":
            before = figures[0]
        rows.append([stage, before, figures[0], figures[1], judged, source.name])

    # SIGN-OFF
    signoff = Path(options.signoff)
    if signoff.is_file():
        report = json.loads(signoff.read_text())
        figures = report.get("figures", {})
        slack = figures.get("setup_slack_ns")
        total = figures.get("setup_tns_ns")
        if slack is None and "slack" in report.get("not_run", []):
            misses.append(f"sign-off: slack was not run in {signoff}")
            rows.append(["sign-off", None, None, None, False, "slack not run"])
        elif not isinstance(slack, (int, float)):
            misses.append(f"sign-off: no setup_slack_ns in {signoff}")
            rows.append(["sign-off", None, None, None, False, "unparsed"])
        else:
            slack_ps = slack * 1000.0
            rows.append(["sign-off", slack_ps, slack_ps, None if total is None else total * 1000.0, False, "report.json"])
    else:
        misses.append(f"sign-off: no report at {signoff}")
        rows.append(["sign-off", None, None, None, False, "missing"])

    # MARGINS
    # A stage's margin is its worst setup slack after its own repair. The loss is that margin less the
    # next stage's worst slack before the next stage repairs anything, so that what a repair wins
    # back is still counted as lost. The margin must not be negative and must cover the loss.
    table = []
    for index, (stage, before, slack, total, judged, source) in enumerate(rows):
        following = rows[index + 1][1] if index + 1 < len(rows) else None
        lost = None if slack is None or following is None else slack - following
        if not judged:
            verdict = "shown"
        elif lost is None:
            verdict = "MISS"
            misses.append(f"{stage}: the loss to the next stage is unknown")
        elif slack >= max(lost, 0.0):
            verdict = "covered"
        else:
            verdict = "MISS"
            misses.append(f"{stage}: margin {slack:.1f} ps, next stage loses {lost:.1f} ps")
        table.append([stage, cell(before), cell(slack), cell(total), cell(lost), verdict, source])

    header = ["stage", "WNS before repair ps", "WNS ps", "TNS ps", "lost to next ps", "margin", "source"]
    widths = [max(len(str(row[column])) for row in table + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in table:
        lines.append("  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip())
    lines.append(rule)
    print("\n".join(lines))
    for miss in misses:
        print(f"miss: {miss}")

    if options.out:
        title = "Setup margin by stage"
        document = [".. Written by scripts/stage_margins.py from the flow's reports and sign-off's report.json.", "",
                    title, "=" * len(title), "",
                    "WNS is the worst setup slack of a stage over the corners it times after the stage's own",
                    "repair, and TNS its total negative slack. WNS before repair is read ahead of that repair (for",
                    "the final stage, the routed WNS as the ECO round reads it). A stage's WNS is the margin it",
                    "holds, and its loss is that WNS less the next stage's WNS before repair. The margins held at",
                    "placement, clock tree and global route must cover their losses.",
                    "", *lines, ""]
        Path(options.out).write_text("\n".join(document))
        print(f"table written to {options.out}")

    if misses:
        print(f"STAGE MARGINS FAIL ({len(misses)} misses)")
        return 1
    print("STAGE MARGINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
