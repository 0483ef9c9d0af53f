#!/usr/bin/env python3
import json
import re
import subprocess
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"run_record: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing {path}")
    return path.read_text(errors="replace")


def search(pattern, text, source):
    match = re.search(pattern, text, re.MULTILINE)
    if not match:
        fail(f"no line matching '{pattern}' in {source}")
    return match


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True, check=True).stdout.strip()


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header, *rows]:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines)


def main():
    if len(sys.argv) != 4:
        fail("usage: run_record.py FLOW_OUT SIGNOFF_REPORT OUTPUT")
    flow_out, report_path, output = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    logs = flow_out / "logs"
    reports = flow_out / "reports"

    commit = git("rev-parse", "--short", "HEAD")
    # signoff --record renews runs/signoff.csv just before this script runs.
    dirty = [line for line in git("status", "--porcelain", "--untracked-files=no").splitlines()
             if not line.endswith("runs/signoff.csv")]
    source = commit + (" with uncommitted changes" if dirty else "")

    # FLOW FIGURES
    stages = []
    for log, stage in [("4_cts", "Clock tree and repair"), ("4_3_shift_hold", "Shift-mode hold repair"),
                       ("5_1_grt", "Global route and repair"),
                       ("5_2_route", "Detailed route"), ("5_3_eco", "ECO on extracted parasitics, round 1"),
                       ("5_4_eco", "ECO on extracted parasitics, round 2"),
                       ("5_5_eco", "ECO on extracted parasitics, round 3 (shift hold)"),
                       ("6_finish", "Fill, GDS, extraction")]:
        text = read(logs / f"{log}.log")
        seconds = search(r"^Elapsed (\d+) s", text, f"{log}.log").group(1)
        stages.append((stage, seconds))

    verdict_line = read(reports / "5_1_grt_verdict.txt").strip()
    route_log = read(logs / "5_2_route.log")
    drc_counts = re.findall(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)", route_log, re.MULTILINE)
    if not drc_counts:
        fail("no violation count in 5_2_route.log")
    # The ECO runs in three rounds (flow/eco.tcl), 5_3_eco to 5_5_eco, each
    # with its log, verdict, and route sessions in logs of their own
    # (flow/eco_route.tcl), ECO_LABEL_SESSION.log, reported in the round's log.
    eco_lines = []
    eco_drc = []
    eco_verdicts = []
    for round_number, eco in ((1, "5_3_eco"), (2, "5_4_eco"), (3, "5_5_eco")):
        eco_log = read(logs / f"{eco}.log")
        eco_verdict = read(reports / f"{eco}_verdict.txt").strip()
        if not re.match(r"^ECO (PASS|FAIL): ", eco_verdict):
            fail(f"unparsed ECO verdict in round {round_number}: {eco_verdict}")
        eco_verdicts.append(f"round {round_number}: ``{eco_verdict}``")
        round_lines = [f"Round {round_number}:",
                       search(r"^Before the ECO: .*$", eco_log, f"{eco}.log").group(0),
                       search(r"^ECO: (nothing to repair.*|\d+ instances new.*)$", eco_log, f"{eco}.log").group(0)]
        round_lines[2:2] = re.findall(r"^ECO: \d+ nets with antenna diodes held.*$", eco_log, re.MULTILINE)
        if "nothing to repair" not in round_lines[-1]:
            sessions = re.findall(r"^ECO route \((\w+), session (\d+)\): .*$", eco_log, re.MULTILINE)
            if not sessions:
                fail(f"no ECO route session in {eco}.log")
            round_lines += re.findall(r"^ECO route \(\w+, session \d+\): .*$", eco_log, re.MULTILINE)
            round_lines.append(search(r"^Clock nets whose wiring the ECO changed: .*$", eco_log, f"{eco}.log").group(0).rstrip())
            round_lines.append(search(r"^After the ECO: .*$", eco_log, f"{eco}.log").group(0))
            for label, session in sessions:
                name = f"{eco}_{label}_{session}.log"
                counts = re.findall(r"^\[INFO DRT-0199\]\s+Number of violations = (\d+)",
                                    read(logs / name), re.MULTILINE)
                if not counts:
                    fail(f"no violation count in {name}")
                eco_drc.append(f"round {round_number} {label} session {session}: {', '.join(counts)}")
        eco_lines += round_lines
    eco_verdict = "; ".join(eco_verdicts)
    finish_log = read(logs / "6_finish.log")
    corners = {}
    for corner in ("slow", "fast"):
        match = search(rf"^Final, {corner} corner: setup WNS (\S+) ns, hold WNS (\S+) ns", finish_log, "6_finish.log")
        corners[corner] = match.groups()
    area = search(r"^Design area (\S+) um\^2 (\S+)% utilization", finish_log, "6_finish.log").groups()

    # SIGN-OFF
    report = json.loads(read(report_path))
    checks = report.get("checks")
    if not isinstance(checks, dict) or not checks:
        fail(f"no checks in {report_path}")
    rows = []
    for name, check in checks.items():
        items = check.get("items", [])
        failed = [item for item in items if item.get("status") not in ("pass", "n/a", "note")]
        detail = "; ".join(f"{item.get('name')}: {item.get('text', '')}" for item in failed[:3])
        if len(failed) > 3:
            detail += f"; {len(failed) - 3} more"
        rows.append((name, check.get("status", "?"), detail.replace("\n", " ") or "-"))

    figures = report.get("figures", {})
    figure_rows = [(key, f"{value:g}" if isinstance(value, (int, float)) else str(value))
                   for key, value in sorted(figures.items())]

    text = [
        "Sign-off record",
        "===============",
        "",
        f"Generated by ``scripts/run_record.py`` from ``{flow_out}`` and ``{report_path}``",
        f"after ``make signoff`` at commit {source}. Do not edit by hand.",
        "",
        f"Sign-off verdict: **{report.get('verdict')}**.",
        "",
        table(("Stage", "Time (s)"), stages),
        "",
        f"Global-route verdict: ``{verdict_line}``.",
        "",
        f"Detailed-route violations by iteration: {', '.join(drc_counts)}.",
        "",
        "ECO on the extraction read back from SPEF::",
        "",
        *(f"   {line}" for line in eco_lines),
        "",
        f"ECO route violations by iteration: {'; '.join(eco_drc) or 'no route'}.",
        "",
        f"ECO verdicts: {eco_verdict}.",
        "",
        table(("Corner", "Setup WNS (ns)", "Hold WNS (ns)"),
              [(corner, *values) for corner, values in corners.items()]),
        "",
        f"Standard-cell and macro area after fill: {area[0]} um2, {area[1]}% of the core.",
        "",
        table(("Check", "Status", "First failing items"), rows),
        "",
        table(("Figure", "Value"), figure_rows),
        "",
    ]
    output.write_text("\n".join(text))
    print(f"run_record: wrote {output}")


if __name__ == "__main__":
    main()
