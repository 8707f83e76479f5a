"""The engine's sign-off slack at each port, for the views' read-back."""
import argparse
import json
from pathlib import Path

from check_common import Failure, main_guard, need

CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
SETUP_KINDS = {"setup", "recovery", "output setup"}
HOLD_KINDS = {"hold", "removal", "output hold"}


def port_slack(table, ports):
    """{(port, check): slack} from one mode and corner of the sign-off run."""
    found = {}
    for number, line in enumerate(need(table, "sign-off timing table").read_text().splitlines(), 1):
        words = line.split("\t")
        if words[0] != "slack":
            continue
        if len(words) != 7:
            raise Failure(f"{table} line {number}: cannot read '{line[:60]}'")
        kind, value, end, start = words[2], float(words[4]), words[5], words[6]
        if kind in SETUP_KINDS:
            check = "setup"
        elif kind in HOLD_KINDS:
            check = "hold"
        else:
            continue
        # One path per endpoint: an output port is its own endpoint, an input
        # port counts where it starts the worst path into a register.
        port = end if end in ports else start if start in ports else None
        if port is None:
            continue
        key = (port, check)
        found[key] = min(found.get(key, value), value)
    if not found:
        raise Failure(f"{table} gives no slack at any port")
    return found


def body(results):
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="the engine's sign-off folder")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--mode", default="func")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    report = json.loads(need(Path(args.signoff) / "report.json", "sign-off report").read_text())
    figures = report.get("figures", {})
    if "setup_slack_ns" not in figures:
        raise Failure("the sign-off report has no setup_slack_ns")

    ports = set()
    inside = False
    for line in need(args.def_path, "DEF").read_text(errors="replace").splitlines():
        if line.startswith("PINS "):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and line.lstrip().startswith("- ") and "+ USE SIGNAL" in line:
            ports.add(line.split()[1])
    if not ports:
        raise Failure(f"{args.def_path} has no signal pins")

    rows = []
    for corner, name in CORNERS.items():
        found = port_slack(Path(args.signoff) / "timing" / args.mode / name / "sta.tsv", ports)
        for (port, check), value in sorted(found.items()):
            rows.append(f"{port}\t{corner}\t{check}\t{value * 1000:.1f}")
        results.figure(f"ports_{corner}", len({port for port, _ in found}))

    lines = [f"# Written by make views-expected from the engine's sign-off timing in {args.mode} mode",
             f"# (verdict {report.get('verdict')}, setup slack {figures['setup_slack_ns']} ns,"
             f" hold slack {figures.get('hold_slack_ns')} ns). Slack in ps.",
             "# port\tcorner\tcheck\tslack"]
    Path(args.out).write_text("\n".join(lines + rows) + "\n")
    results.check(True, f"{len(rows)} port figures written to {args.out}")


if __name__ == "__main__":
    main_guard("port_slack", body)
