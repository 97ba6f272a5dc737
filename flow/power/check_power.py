#!/usr/bin/env python3
"""Power by group and worst static drop per supply net of a port-power run."""
import csv
import json
import re
import sys
from pathlib import Path


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: check_power.py POWER_DIR SUPPLY_V SHARE_PCT MIN_ANNOTATED_PCT")
    folder = Path(sys.argv[1])
    supply = float(sys.argv[2])
    share_pct = float(sys.argv[3])
    min_annotated_pct = float(sys.argv[4])

    log_path = folder / "power.log"
    if not log_path.is_file():
        fail(f"no log {log_path}")
    log = log_path.read_text()

    # Activity and staging RAMs as the run took them
    activity = re.search(r"^POWER activity (saif|vectorless) (\S+)", log, re.M)
    rams = re.search(r"^POWER rams (\d+) (\S+)", log, re.M)
    if not activity or not rams:
        fail(f"no activity or RAM line in {log_path}")
    ram_count = int(rams.group(1))
    ram_mw = float(rams.group(2))
    if ram_count == 0:
        fail("no staging RAM found in the layout")

    # Power by group, in mW. The RAMs' own view is replaced by their
    # budget, so the Macro group is their count times that figure.
    json_path = folder / "power.json"
    if not json_path.is_file():
        fail(f"no power report {json_path}")
    try:
        groups = json.loads(json_path.read_text())
        power = {name: groups[name]["total"] * 1e3 for name in ("Sequential", "Combinational", "Clock", "Macro")}
    except (ValueError, KeyError, TypeError) as error:
        fail(f"can't read {json_path}: {error}")
    macro_view_mw = power["Macro"]
    power["Macro"] = ram_count * ram_mw
    total = sum(power.values())
    if total <= 0:
        fail(f"no power in {json_path}")

    if activity.group(1) == "saif":
        # Pins that the file missed fall back to propagated defaults, which
        # would pass for measured activity.
        annotation_path = folder / "annotation.rpt"
        if not annotation_path.is_file():
            fail(f"no annotation report {annotation_path}")
        counts = {}
        for line in annotation_path.read_text().splitlines():
            fields = line.split()
            if len(fields) == 2 and fields[1].isdigit():
                counts[fields[0]] = int(fields[1])
        pins = sum(counts.values())
        if pins == 0 or "unannotated" not in counts:
            fail(f"can't read {annotation_path}")
        annotated_pct = 100.0 * (pins - counts["unannotated"]) / pins
        print(f"activity      {activity.group(2)}, {annotated_pct:.1f}% of {pins} pins annotated")
        if annotated_pct < min_annotated_pct:
            fail(f"the activity file covers {annotated_pct:.1f}% of the pins, under {min_annotated_pct}%")
    else:
        print(f"activity      vectorless, {activity.group(2)} toggles per cycle on every input")
    for name, value in power.items():
        print(f"power_mw      {name.lower():<14} {value:8.3f}")
    print(f"power_mw      {'total':<14} {total:8.3f}")
    print(f"note          RAMs at {ram_count} x {ram_mw} mW in place of {macro_view_mw:.3f} mW from their view")

    # Worst drop per net, from the voltage of every instance pin
    limit_mv = supply * share_pct * 10.0
    worst_pct = 0.0
    for net, reference in (("VDD", supply), ("VSS", 0.0)):
        path = folder / f"{net}.voltage.csv"
        if not path.is_file():
            fail(f"no voltage file {path}")
        errors = folder / f"{net}.errors.txt"
        if errors.is_file() and errors.stat().st_size > 0:
            fail(f"{net} grid is not connected, see {errors}")
        try:
            with path.open() as file:
                volts = [float(row["Voltage"]) for row in csv.DictReader(file)]
        except (ValueError, KeyError) as error:
            fail(f"can't read {path}: {error}")
        if not volts:
            fail(f"no pins in {path}")
        drop_mv = 1e3 * max(abs(value - reference) for value in volts)
        drop_pct = drop_mv / (supply * 1e3) * 100.0
        worst_pct = max(worst_pct, drop_pct)
        print(f"ir_drop       {net:<14} {drop_mv:8.2f} mV {drop_pct:6.3f} %  ({len(volts)} pins)")

    verdict = "PASS" if worst_pct <= share_pct else "FAIL"
    print(f"{verdict} static drop {worst_pct:.3f}% of {supply} V against the partition's {share_pct}% ({limit_mv:.2f} mV)")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
