#!/usr/bin/env python3
"""Flow stage times and hold buffers"""

import argparse
import re
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
ELAPSED = re.compile(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)\[h:\]min:sec")
HOLD_BUFFERS = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
HOLD_CHAINS = re.compile(r"FLW-0092\] Hold chains: (\d+) endpoints, (\d+) buffers")
DELAY_BUFFERS = re.compile(r"FLW-0091\] Inserted (\d+) delay buffers")


def seconds(match):
    hours, minutes, secs = match.groups()
    return int(hours or 0) * 3600 + int(minutes) * 60 + float(secs)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("--variant", default="base")
    options = parser.parse_args()

    # Find the stage logs
    logs = PROJECT / "build" / "flow" / "logs" / "asap7" / options.design / options.variant
    paths = sorted(path for path in logs.glob("*.log") if re.match(r"\d_", path.name))
    if not paths:
        print(f"stage_report: no stage logs in {logs}", file=sys.stderr)
        return 1
    print(f"stage_report: {len(paths)} stage logs in {logs}", file=sys.stderr)

    # Read each stage's run time and buffer counts
    rows = []
    total = 0.0
    unfinished = []
    for path in paths:
        text = path.read_text(errors="replace")
        times = list(ELAPSED.finditer(text))
        if not times:
            unfinished.append(path.stem)
            continue
        elapsed = seconds(times[-1])
        total += elapsed
        hold = sum(int(value) for value in HOLD_BUFFERS.findall(text))
        hold += sum(int(buffers) for _, buffers in HOLD_CHAINS.findall(text))
        delay = sum(int(value) for value in DELAY_BUFFERS.findall(text))
        rows.append((path.stem, elapsed, hold, delay))

    # Print the table
    width = max(len(row[0]) for row in rows) if rows else 10
    rule = f"{'=' * width} ========== ============ =============="
    print(rule)
    print(f"{'Stage':<{width}} {'Time':>10} {'Hold bufs':>12} {'Delay bufs':>14}")
    print(rule)
    for stage, elapsed, hold, delay in rows:
        minutes, secs = divmod(int(round(elapsed)), 60)
        print(f"{stage:<{width}} {minutes:>6}:{secs:02d} {hold:>12,} {delay:>14,}")
    minutes, secs = divmod(int(round(total)), 60)
    print(f"{'Total':<{width}} {minutes:>6}:{secs:02d} {'':>12} {'':>14}")
    print(rule)
    if unfinished:
        print(f"stage_report: no elapsed time in {', '.join(unfinished)} (not finished)", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
