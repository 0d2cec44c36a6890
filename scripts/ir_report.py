#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

# Names the node of largest static drop on each rail from the sign-off's own voltage files, and what the
# block's drop leaves to the chip grid. The drop itself is judged by the sign-off.
SUPPLY = 1.20  # V
PEAK_FACTOR = 1.25
LIMIT = 0.02  # of the supply, at 1.25 times peak, for the block and the chip grid together
NOMINAL = {"VDD": SUPPLY, "VSS": 0.0}


def fail(message):
    print(f"ir_report: {message}", file=sys.stderr)
    sys.exit(2)


def solver_figure(path, name):
    found = re.search(rf"^{name}\s*:\s*([\d.eE+-]+)\s", path.read_text(), re.M)
    if not found:
        fail(f"{path} gives no {name}")
    return float(found[1])


def main():
    parser = argparse.ArgumentParser(description="Worst static drop of each rail from a sign-off run's voltage files.")
    parser.add_argument("run", type=Path, help="a sign-off run's folder, with ir/*.voltage.csv and ir/*.log")
    parser.add_argument("--out", type=Path, help="a file for the report, besides standard output")
    options = parser.parse_args()
    if options.out:
        options.out.unlink(missing_ok=True)

    budget = LIMIT * SUPPLY * 1e3
    lines = [f"Static drop of each rail at the peak workload, from {options.run / 'ir'}",
             f"The specification's limit is {LIMIT:.0%} of {SUPPLY:.2f} V ({budget:.2f} mV) at {PEAK_FACTOR} times peak, "
             f"shared by the block and the chip grid, since their drops add.", ""]
    for net, nominal in NOMINAL.items():
        path = options.run / "ir" / f"{net}.voltage.csv"
        log = options.run / "ir" / f"{net}.log"
        for required in (path, log):
            if not required.is_file():
                fail(f"no {required}")
        with path.open(newline="") as handle:
            rows = list(csv.DictReader(handle))
        if not rows:
            fail(f"{path} holds no node")
        try:
            worst = max(rows, key=lambda row: abs(float(row["Voltage"]) - nominal))
            drop = abs(float(worst["Voltage"]) - nominal)
            average = sum(abs(float(row["Voltage"]) - nominal) for row in rows) / len(rows)
        except (KeyError, ValueError) as error:
            fail(f"{path} has an unreadable row: {error}")

        # The solver's own summary gives the same worst drop to three figures, or the file is not understood.
        logged = solver_figure(log, "Worstcase IR drop")
        if abs(logged - drop) > 0.006 * max(logged, drop):
            fail(f"{path} gives a worst drop of {drop * 1e3:.3f} mV and {log} one of {logged * 1e3:.3f} mV")

        scaled = drop * PEAK_FACTOR * 1e3
        lines += [
            f"{net} worst drop {drop * 1e3:.2f} mV ({drop / SUPPLY:.2%} of {SUPPLY:.2f} V) at peak, at "
            f"{worst['Instance']}/{worst['Terminal']} on {worst['Layer']} ({worst['X location']}, {worst['Y location']}) um; "
            f"average {average * 1e3:.2f} mV over {len(rows)} nodes",
            f"{net} at {PEAK_FACTOR} times peak: the block drops {scaled:.2f} mV ({scaled / SUPPLY / 1e3:.2%}), which "
            f"leaves {budget - scaled:.2f} mV ({(budget - scaled) / SUPPLY / 1e3:.2%}) to the chip grid up to the taps",
            ""]

    text = "\n".join(lines).rstrip() + "\n"
    print(text, end="")
    if options.out:
        options.out.parent.mkdir(parents=True, exist_ok=True)
        options.out.write_text(text)


if __name__ == "__main__":
    main()
