import argparse
import os
import re

from outcome import CheckError, run_check

LIMIT_PS = 0.0
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
FLAT = re.compile(r"^FLAT (\S+) (\S+) setup WNS (\S+) ps TNS (\S+) ps hold WNS (\S+) ps TNS (\S+) ps$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="flat timing reports, one for each mode and corner")
    return parser.parse_args()


def figure(text, path):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{path}: '{text}' is not a slack")


def read_report(path):
    """The one FLAT line of a report, as (mode, corner, setup, hold) in ps."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path) as stream:
        lines = [line.rstrip("\n") for line in stream if line.startswith("FLAT")]
    if len(lines) != 1:
        raise CheckError(f"{path} has {len(lines)} FLAT lines, not one")
    found = FLAT.match(lines[0])
    if not found:
        raise CheckError(f"{path}: unparsed line '{lines[0]}'")
    mode, corner = found.group(1), found.group(2)
    return mode, corner, figure(found.group(3), path), figure(found.group(5), path)


def main():
    options = arguments()
    seen = {}
    for path in options.reports:
        mode, corner, setup, hold = read_report(path)
        if (mode, corner) in seen:
            raise CheckError(f"{path} repeats {mode} at {corner}")
        seen[(mode, corner)] = (setup, hold)
        print(f"flat_timing: {mode} {corner} setup {setup:.1f} ps, hold {hold:.1f} ps")
    missing = [f"{mode} {corner}" for mode in MODES for corner in CORNERS if (mode, corner) not in seen]
    if missing:
        raise CheckError(f"no report for {', '.join(missing)}")
    worst = min(min(pair) for pair in seen.values())
    return worst >= LIMIT_PS, f"{worst:.1f}"


if __name__ == "__main__":
    run_check("flat_timing", LIMIT_PS, main)
