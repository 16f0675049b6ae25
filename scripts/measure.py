#!/usr/bin/env python3
"""Run a command and record its wall time and the peak summed RSS of its process tree."""

import argparse
import os
import subprocess
import sys
import time


def children_of():
    parents = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
        except OSError:
            continue
        parents.setdefault(int(fields[1]), []).append(int(entry))
    return parents


def tree_rss_kb(root):
    parents = children_of()
    waiting = [root]
    total = 0
    while waiting:
        pid = waiting.pop()
        waiting.extend(parents.get(pid, []))
        try:
            with open(f"/proc/{pid}/status") as handle:
                for line in handle:
                    if line.startswith("VmRSS:"):
                        total += int(line.split()[1])
        except OSError:
            pass
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="file for the wall time and peak memory")
    parser.add_argument("--every", type=float, default=10.0, help="sampling period in seconds")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    if not args.command:
        parser.error("no command")
    command = args.command[1:] if args.command[0] == "--" else args.command

    start = time.time()
    process = subprocess.Popen(command)
    peak = 0
    while process.poll() is None:
        peak = max(peak, tree_rss_kb(process.pid))
        try:
            process.wait(timeout=args.every)
        except subprocess.TimeoutExpired:
            pass
    wall = time.time() - start
    with open(args.out, "w") as handle:
        handle.write(f"command\t{' '.join(command)}\n")
        handle.write(f"exit\t{process.returncode}\n")
        handle.write(f"wall_s\t{wall:.0f}\n")
        handle.write(f"peak_rss_gb\t{peak / 1024 / 1024:.1f}\n")
    print(f"measure: {wall:.0f} s wall, peak {peak / 1024 / 1024:.1f} GB summed RSS, exit {process.returncode}")
    return process.returncode


if __name__ == "__main__":
    sys.exit(main())
