#!/usr/bin/env python3
# ====================================================================
# case_diff.py
# Base and patched test cases differ only in status bit 21
# ====================================================================

import argparse
import sys
from pathlib import Path

CASE_FILES = ("input.hex", "count.hex", "expect.hex")

TAG_SAMPLE = 0x00
TAG_RECORD = 0x01
STATUS_MARKER = 0x8000
STATUS_DSP = 1 << 20
STATUS_SET = 1 << 21


class CaseError(Exception):
    pass


def read_words(path):
    try:
        text = path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        raise CaseError(f"cannot read {path}: {error}")
    words = []
    for number, line in enumerate(text.splitlines(), start=1):
        line = line.split("//")[0].strip()
        if not line:
            continue
        try:
            words.append(int(line, 16))
        except ValueError:
            raise CaseError(f"{path} line {number} is not a hex word: {line!r}")
    if not words:
        raise CaseError(f"{path} holds no words")
    return words, text


def is_status(word):
    return (word & 0xFFFF) == STATUS_MARKER


# Records in the order that their status beats leave: a header opens a
# record only when none is open, and a record of length 0 closes at once.
def opened_records(beats):
    records = []
    remaining = 0
    for beat in beats:
        tag = (beat >> 24) & 0xFF
        if tag == TAG_RECORD and remaining == 0:
            records.append({"number": (beat >> 17) & 0x7F, "set": (beat >> 16) & 1})
            remaining = beat & 0xFFFF
        elif tag == TAG_SAMPLE and remaining:
            remaining -= 1
    return records


def compare_case(name, base, copy):
    faults = []
    words = {}
    for file_name in CASE_FILES:
        base_words, base_text = read_words(base / name / file_name)
        copy_words, copy_text = read_words(copy / name / file_name)
        words[file_name] = (base_words, copy_words)
        if file_name == "expect.hex":
            continue
        for index, (old, new) in enumerate(zip(base_words, copy_words)):
            if old != new:
                faults.append(f"{name} {file_name} word {index}: base {old:08x}, copy {new:08x}")
                break
        if len(base_words) != len(copy_words):
            faults.append(f"{name} {file_name}: base has {len(base_words)} words, copy {len(copy_words)}")
        elif base_text != copy_text and not faults:
            faults.append(f"{name} {file_name}: the files differ outside their words")

    inputs = words["input.hex"][0]
    base_expect, copy_expect = words["expect.hex"]
    if len(base_expect) != len(copy_expect):
        faults.append(f"{name} expect.hex: base has {len(base_expect)} words, copy {len(copy_expect)}")
        return 0, faults

    records = opened_records(inputs)
    status_count = 0
    changed = 0
    for index, (old, new) in enumerate(zip(base_expect, copy_expect)):
        where = f"{name} expect.hex word {index}: base {old:08x}, copy {new:08x}"
        if not is_status(old):
            if old != new:
                faults.append(f"{where} (result beat)")
            continue

        if status_count >= len(records):
            faults.append(f"{where} (status with no record header in input.hex)")
            continue
        record = records[status_count]
        status_count += 1
        if (old >> 24) & 0x7F != record["number"]:
            faults.append(f"{where} (status of record {(old >> 24) & 0x7F}, header of record {record['number']})")
            continue

        dsp_on_set1 = bool(old & STATUS_DSP) and record["set"] == 1
        if old == new:
            if dsp_on_set1:
                faults.append(f"{where} (DSP record {record['number']} on set 1 without bit 21)")
            continue
        if (old ^ new) != STATUS_SET or not (new & STATUS_SET):
            faults.append(f"{where} (bits {(old ^ new):08x} changed)")
        elif not dsp_on_set1:
            path = "DSP" if old & STATUS_DSP else "bypass"
            faults.append(f"{where} (bit 21 set for {path} record {record['number']} on set {record['set']})")
        else:
            changed += 1

    if status_count != len(records):
        faults.append(f"{name}: {len(records)} record headers, {status_count} status beats")
    return changed, faults


def case_names(folder):
    if not folder.is_dir():
        raise CaseError(f"case folder {folder} missing")
    return sorted(path.name for path in folder.iterdir() if path.is_dir())


def main():
    parser = argparse.ArgumentParser(description="Compare the base test cases with the patched ones")
    parser.add_argument("base", type=Path, nargs="?", default=Path("tests/cases"))
    parser.add_argument("copy", type=Path, nargs="?", default=Path("build/eco1/src/tests/cases"))
    arguments = parser.parse_args()

    try:
        base_names = case_names(arguments.base)
        copy_names = case_names(arguments.copy)
    except CaseError as error:
        print(f"FAIL {error}")
        return 1

    faults = []
    total = 0
    for name in base_names:
        if name not in copy_names:
            faults.append(f"{name}: missing from {arguments.copy}")
            continue
        try:
            changed, case_faults = compare_case(name, arguments.base, arguments.copy)
        except CaseError as error:
            faults.append(f"{name}: {error}")
            continue
        faults.extend(case_faults)
        total += changed
        print(f"{name:12s} {changed}")
    for name in copy_names:
        if name not in base_names:
            print(f"{name:12s} new, not compared")

    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{len(base_names)} cases compared, {total} status beats differ in bit 21, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
