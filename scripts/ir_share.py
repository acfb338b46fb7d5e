#!/usr/bin/env python3
# ======================================================================
# ir_share.py    block static drop against its share of the limit
# ======================================================================

import argparse
import hashlib
import json
import os
import sys


def fail(message):
    print(f"ir_share: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="static drop against the block's share")
    parser.add_argument("report", help="report.json of a sign-off run with the ir check")
    parser.add_argument("--share", type=float, required=True, help="block share of the drop limit, percent")
    options = parser.parse_args()

    try:
        with open(options.report) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {options.report}: {error}")

    # The drop is judged on the layout that the run read, if it still is
    # the one on disk
    for path, digest in report.get("inputs", {}).items():
        if path.endswith(".def") and os.path.isfile(path):
            with open(path, "rb") as layout:
                if hashlib.sha256(layout.read()).hexdigest() != digest:
                    fail(f"{path} has changed since the sign-off run that wrote {options.report}")
            print(f"ir_share: layout {path}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        fail(f"{options.report} has no ir check; run sign-off with the checks power and ir")
    for item in check.get("items", []):
        print(f"ir_share: {item['name']:<10} {item['status']:<5} {item['text']}")
    if check.get("status") == "error" or any(item["status"] == "error" for item in check.get("items", [])):
        fail("the ir check could not run, so the drop is not known")
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if not isinstance(figure, (int, float)):
        fail(f"{options.report} gives no figure ir_drop_pct")

    for name in ("power_mw", "macro_power_mw"):
        if name in report.get("figures", {}):
            print(f"ir_share: {name:<16} {report['figures'][name]:.4g}")
    verdict = "pass" if figure <= options.share else "FAIL"
    print(f"ir_share: {verdict}, worst static drop {figure:.3g} % of the supply "
          f"(block share at most {options.share:g} %)")
    sys.exit(0 if verdict == "pass" else 1)


if __name__ == "__main__":
    main()
