#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : power of a sign-off run by unit and region
# ============================================================================
"""Sums a sign-off run's power by instance (power/instances.tsv) over the
units, SRAMs, clock tree and unattributed logic of one level, and gives each
unit's register load duty on the workload from the run's activity
(activity/activity.tcl): the share of core_clk cycles in which a register bit
takes a new value, as the mean over its bits, and the largest share of any one
bit of the unit.

    power_breakdown.py --run DIR --level rx_port|arakan_rbb [--clock-mhz 128]

DIR is a sign-off output folder that holds report.json, power/instances.tsv
and activity/activity.tcl. The table goes to standard output. Any line of
either file that can't be read, a missing file or a missing figure is an
error (exit 1), never a zero.
"""

import argparse
import collections
import json
import os
import re
import sys

# Regions of each level: the regional clock gate behind which a unit's
# registers sit (Arakan-RBB Specification, clocks and gating).
REGIONS = {
    "rx_port": {
        "u_capture": "adc_clk",
        "u_adc_reset": "adc_clk",
        "u_fifo": "port gate, adc_clk (write)",
    },
    "arakan_rbb": {
        "u_mrc_combiner": "combine",
        "u_combine_xbar": "combine",
        "u_collision_detect": "combine",
        "u_q_scheduler": "sched",
        "u_inventory": "sched",
        "u_report_queue": "sched, hclk (read)",
        "u_tx_interface": "always on",
        "u_ahb_slave": "hclk",
        "u_csr": "hclk",
        "u_core_bridge": "always on, hclk (host)",
        "u_clock_control": "always on",
    },
}
DEFAULT_REGION = {"rx_port": "port gate", "arakan_rbb": "always on"}

GROUPS = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
          "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "power_mw"]

CLOCK_NAME = re.compile(r"^(clkbuf_|clkload|clock_|sram_clock|cts_)")
PHYSICAL = re.compile(r"^(FILLER_|TAP_|ANTENNA_|PHY_|fill_)")
ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def fail(message):
    print(f"power_breakdown: FAIL: {message}", file=sys.stderr)
    sys.exit(1)


def category(instance, cell):
    """Row of the table that an instance counts in."""
    if PHYSICAL.match(instance) or cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")):
        return None
    if cell.startswith("RM_IHPSG13"):
        return "sram " + instance.rsplit(".u_macro", 1)[0]
    if cell == "rx_port":
        return "partition " + instance
    if CLOCK_NAME.match(instance) or ".clock_" in instance:
        return "clock tree"
    if "." in instance:
        return "unit " + instance.split(".", 1)[0]
    return "logic (flattened, unattributed)"


def is_register(cell):
    return re.match(r"^sg13g2_s?df", cell) is not None


def is_gate(cell):
    return cell in ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--level", required=True, choices=sorted(REGIONS))
    parser.add_argument("--clock-mhz", type=float, default=128.0)
    args = parser.parse_args()

    report_path = os.path.join(args.run, "report.json")
    instances_path = os.path.join(args.run, "power", "instances.tsv")
    activity_path = os.path.join(args.run, "activity", "activity.tcl")
    for path in (report_path, instances_path, activity_path):
        if not os.path.isfile(path):
            fail(f"missing {path}")

    figures = json.load(open(report_path)).get("figures", {})
    missing = [name for name in GROUPS if name not in figures]
    if missing:
        fail(f"report.json lacks {', '.join(missing)}")

    # activity of register outputs: toggles per second by pin
    toggles = {}
    trailer = False
    with open(activity_path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("foreach {objects setter}"):
                trailer = True
                break
            match = ACTIVITY.match(line)
            if not match:
                fail(f"{activity_path}:{number}: unread line: {line[:80]}")
            pin = match.group(1).replace("\\", "")
            toggles[pin] = float(match.group(2))
    if not trailer or not toggles:
        fail(f"{activity_path}: no activity, or no loop that applies it")

    rows = collections.OrderedDict()
    total = 0.0
    registers_without_activity = 0
    with open(instances_path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{instances_path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) < 6:
                fail(f"{instances_path}:{number}: unread line")
            instance, cell = fields[0], fields[1]
            try:
                internal, switching, leakage, power = (float(value) for value in fields[2:6])
            except ValueError:
                fail(f"{instances_path}:{number}: unread figures")
            total += power
            name = category(instance, cell)
            if name is None:
                name = "fill, taps and diodes"
            row = rows.setdefault(name, dict(cells=0, internal=0.0, switching=0.0, leakage=0.0, power=0.0,
                                             registers=0, gates=0, duties=[]))
            row["cells"] += 1
            row["internal"] += internal
            row["switching"] += switching
            row["leakage"] += leakage
            row["power"] += power
            if is_gate(cell):
                row["gates"] += 1
            if is_register(cell):
                row["registers"] += 1
                rate = toggles.get(instance.replace("\\", "") + ".Q")
                if rate is None:
                    registers_without_activity += 1
                else:
                    row["duties"].append(rate / (args.clock_mhz * 1e6))

    if registers_without_activity:
        fail(f"{registers_without_activity} registers have no activity on Q")

    measured = figures["power_mw"]
    if abs(total * 1e3 - measured) > 0.01 * measured + 0.01:
        print(f"note: instances sum to {total * 1e3:.3f} mW against power_mw {measured:.3f} mW "
              f"(the partitions' own runs are added at the top)")

    print(f"Power of {args.level} on the workload, from {os.path.abspath(args.run)}")
    print()
    print("Groups (sign-off figures):")
    for name in GROUPS:
        print(f"  {name:24s} {figures[name]:9.3f}")
    print(f"  {'workload_ns':24s} {figures.get('workload_ns', float('nan')):9.1f}")
    print(f"  {'workload_energy_nj':24s} {figures.get('workload_energy_nj', float('nan')):9.1f}")
    print()
    print(f"{'row':44s} {'region':28s} {'cells':>6s} {'regs':>6s} {'gates':>5s} {'int mW':>8s} "
          f"{'sw mW':>8s} {'leak mW':>8s} {'total mW':>9s} {'duty mean':>9s} {'duty max':>8s}")
    for name, row in sorted(rows.items(), key=lambda item: -item[1]["power"]):
        unit = name.split(" ", 1)[1] if name.startswith(("unit ", "sram ")) else ""
        unit = unit.split(".", 1)[0]
        region = REGIONS[args.level].get(unit, DEFAULT_REGION[args.level]) if unit else "-"
        duties = row["duties"]
        mean = f"{sum(duties) / len(duties):9.4f}" if duties else f"{'-':>9s}"
        most = f"{max(duties):8.4f}" if duties else f"{'-':>8s}"
        print(f"{name:44s} {region:28s} {row['cells']:6d} {row['registers']:6d} {row['gates']:5d} "
              f"{row['internal'] * 1e3:8.3f} {row['switching'] * 1e3:8.3f} {row['leakage'] * 1e3:8.4f} "
              f"{row['power'] * 1e3:9.3f} {mean} {most}")
    print(f"{'sum of instances':44s} {'':28s} {'':6s} {'':6s} {'':5s} {'':8s} {'':8s} {'':8s} {total * 1e3:9.3f}")


if __name__ == "__main__":
    main()
