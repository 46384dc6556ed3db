#!/usr/bin/env python3
"""Line coverage of the RTL"""

import argparse
import math
import os
import re
import sys

RECORD = re.compile(r"(TN|SF|DA|BRDA|BRF|BRH|LF|LH|FN|FNDA|FNF|FNH):(.*)")
LINE_DATA = re.compile(r"(\d+),(\d+)(,\S+)?")
PREFIX = "coverage_report"


class InputError(Exception):
    pass


def read_info(path, root):
    try:
        with open(path) as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")

    # Sum the counts of every line, as lcov does when a file has several records
    files = {}
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if line == "end_of_record":
            if current is None:
                raise InputError(f"{path}: line {number} ends a record that was never opened")
            current = None
            continue
        match = RECORD.fullmatch(line)
        if not match:
            raise InputError(f"{path}: cannot parse line {number}: {line[:80]}")
        key, value = match.groups()
        if key == "SF":
            if current is not None:
                raise InputError(f"{path}: line {number} opens a record inside another")
            name = os.path.normpath(value)
            if os.path.isabs(name):
                name = os.path.relpath(name, root)
            current = files.setdefault(name, {})
        elif key == "DA":
            data = LINE_DATA.fullmatch(value)
            if current is None or not data:
                raise InputError(f"{path}: cannot parse line {number}: {line[:80]}")
            source_line = int(data.group(1))
            current[source_line] = current.get(source_line, 0) + int(data.group(2))
        elif key != "TN" and current is None:
            raise InputError(f"{path}: line {number} lies outside a record: {line[:80]}")

    if current is not None:
        raise InputError(f"{path}: the last record has no end_of_record")
    if not files:
        raise InputError(f"{path} holds no coverage record")
    return files


def percent(hit, total):
    # Round down, so that a figure just under the minimum never prints as the minimum
    return math.floor(1000 * hit / total) / 10 if total else 0.0


def print_table(title, rows):
    width = max([len(title)] + [len(name) for name, _, _ in rows])
    print(f"{title:<{width}}  {'Lines':>7}  {'Hit':>7}  {'Covered':>8}")
    for name, hit, total in rows:
        print(f"{name:<{width}}  {total:>7}  {hit:>7}  {percent(hit, total):>7.1f}%")
    print()


def main():
    parser = argparse.ArgumentParser(description="Line coverage per RTL file from an lcov file")
    parser.add_argument("info", help="lcov file written by verilator_coverage --write-info")
    parser.add_argument("--min", type=float, default=90.0, help="minimum total line coverage in percent")
    parser.add_argument("--root", default=os.getcwd(), help="repository root for absolute source paths")
    parser.add_argument("--lowest", type=int, default=10, help="files to list with the lowest coverage")
    parser.add_argument("--expect", nargs="*", default=[], help="RTL sources that were compiled")
    arguments = parser.parse_args()

    print(f"{PREFIX}: reading {arguments.info}")
    try:
        files = read_info(arguments.info, arguments.root)
    except InputError as error:
        print(f"{PREFIX}: FAIL {error}")
        return 1

    # Keep the card's own sources
    rtl = {name: lines for name, lines in files.items() if name.startswith("rtl/")}
    print(f"{PREFIX}: {len(files)} source files, {len(rtl)} of them under rtl/")
    if not rtl:
        print(f"{PREFIX}: FAIL {arguments.info} names no rtl/ file")
        return 1
    empty = sorted(name for name, lines in rtl.items() if not lines)
    if empty:
        print(f"{PREFIX}: FAIL no line data for {', '.join(empty)}")
        return 1

    # Count per file, per unit folder and in total
    per_file = []
    per_folder = {}
    for name in sorted(rtl):
        lines = rtl[name]
        hit = sum(1 for count in lines.values() if count > 0)
        per_file.append((name, hit, len(lines)))
        folder = os.path.dirname(name)
        folder_hit, folder_total = per_folder.get(folder, (0, 0))
        per_folder[folder] = (folder_hit + hit, folder_total + len(lines))
    total_hit = sum(hit for _, hit, _ in per_file)
    total_lines = sum(total for _, _, total in per_file)

    print()
    print_table("File", per_file)
    print_table("Folder", [(folder, hit, total) for folder, (hit, total) in sorted(per_folder.items())])
    lowest = sorted(per_file, key=lambda row: (row[1] / row[2], row[0]))[:arguments.lowest]
    print_table("Lowest", lowest)

    # List compiled sources without a coverage point, such as packages and pure wiring
    uncounted = [name for name in arguments.expect if os.path.normpath(name) not in rtl]
    if uncounted:
        print(f"{PREFIX}: {len(uncounted)} compiled sources hold no line coverage point:")
        for name in uncounted:
            print(f"  {name}")
        print()

    total = percent(total_hit, total_lines)
    print(f"{PREFIX}: total line coverage {total:.1f}% ({total_hit} of {total_lines} lines in {len(rtl)} files)")
    if total_hit * 100 < arguments.min * total_lines:
        print(f"{PREFIX}: FAIL total line coverage {total:.1f}% is under the minimum of {arguments.min:g}%")
        return 1
    print(f"{PREFIX}: PASS at least {arguments.min:g}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
