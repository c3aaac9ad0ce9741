"""Lists the compare points that differ in an equivalence report.

An equal pair gives an empty list. A report that ends in anything but
equal, or differing points, is an error.
"""
import json
import re
import sys

report = json.load(open(sys.argv[1]))
verdict = report.get("verdict")
points = []
if verdict != "EQUIVALENT":
    reasons = report.get("reasons", [])
    if not reasons or any(reason.get("code") != "points-left" for reason in reasons):
        sys.exit(f"report {sys.argv[1]}: verdict {verdict}, reasons {[r.get('code') for r in reasons]}")
    for reason in reasons:
        if len(reason.get("objects", [])) != reason.get("objects_count"):
            sys.exit(f"report {sys.argv[1]}: list of points cut short")
        for item in reason["objects"]:
            match = re.fullmatch(r"differs (\S+?)(:data)?", item)
            if not match:
                sys.exit(f"report {sys.argv[1]}: point not read: {item}")
            points.append(match.group(1))
for point in sorted(set(points)):
    print(point)
