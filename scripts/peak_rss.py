#!/usr/bin/env python3
# ----------------------------------------------------------------------
# peak_rss.py    peak resident memory of a command and its children
# ----------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
import time


def children(pid):
    found = []
    try:
        for task in os.listdir(f"/proc/{pid}/task"):
            with open(f"/proc/{pid}/task/{task}/children") as handle:
                found += [int(word) for word in handle.read().split()]
    except OSError:
        pass
    return found


def tree_rss(pid):
    total, stack, seen = 0, [pid], set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        try:
            with open(f"/proc/{current}/statm") as handle:
                total += int(handle.read().split()[1]) * os.sysconf("SC_PAGE_SIZE")
        except OSError:
            continue
        stack += children(current)
    return total


parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="file for the peak, in GB")
parser.add_argument("--interval", type=float, default=2.0)
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
if not args.command:
    sys.exit("peak_rss: no command")

process = subprocess.Popen(args.command)
peak = 0
while process.poll() is None:
    peak = max(peak, tree_rss(process.pid))
    time.sleep(args.interval)
with open(args.out, "w") as handle:
    handle.write(f"peak resident memory {peak / 2**30:.2f} GB, exit {process.returncode}\n")
sys.exit(process.returncode)
