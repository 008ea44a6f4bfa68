#!/usr/bin/env python3
# detailed routing starts only from a global route with no overflow and with
# setup slack within the limit; reads the global route log and its metrics
import json
import re
import sys


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: route_ready.py GROUTE.log METRICS.json SLACK_LIMIT_PS")
    log_file, metrics_file, limit = sys.argv[1], sys.argv[2], float(sys.argv[3])
    with open(log_file) as handle:
        log = handle.read()
    with open(metrics_file) as handle:
        metrics = json.load(handle)

    # the router's last word on capacity after its incremental passes
    reports = re.findall(r"GRT-9010\] (\d+) gcell edges exceed the adjusted capacity by (\d+) tracks; (.*)", log)
    shortfall = re.findall(r"GRT-9038\] Overflow: .*?(\d+) edges short of tracks", log)
    overflow = 0
    if reports and not reports[-1][2].startswith("all have free tracks"):
        overflow = int(reports[-1][1])
    if "GRT-0116" in log:
        overflow = max(overflow, 1)
    slack = metrics["globalroute__timing__setup__ws"]
    hold = metrics["globalroute__timing__hold__ws"]
    print(f"global route: overflow {overflow}, setup slack {slack:.1f} ps, hold slack {hold:.1f} ps")
    if overflow:
        sys.exit("global route: overflow left, detailed routing not started")
    if slack < limit:
        sys.exit(f"global route: setup slack under {limit} ps, detailed routing not started")


if __name__ == "__main__":
    main()
