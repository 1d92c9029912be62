import re
import sys

TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def read_values(path):
    values = []
    pin = related = kind = timing = None
    for line in open(path):
        if match := re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line):
            pin = match.group(1)
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)', line):
            related = match.group(1)
        elif match := re.match(r'\s*timing_type\s*:\s*"?([^";]+)', line):
            timing = match.group(1)
        elif match := re.match(r"\s*(\w+)\s*\(", line):
            if match.group(1) in TABLES:
                kind = match.group(1)
        for table in re.findall(r'values\("([^"]+)"\)', line):
            for number in table.split(","):
                values.append((pin, related, timing, kind, float(number)))
    if not values:
        sys.exit(f"model_compare: no table values in {path}")
    return values


def main():
    status = 0
    for old_path, new_path in zip(sys.argv[1::2], sys.argv[2::2]):
        old = read_values(old_path)
        new = read_values(new_path)
        if len(old) != len(new) or any(a[:4] != b[:4] for a, b in zip(old, new)):
            print(f"model_compare: {new_path} has other arcs or tables than {old_path}")
            status = 1
            continue
        changes = [(b[4] - a[4], a) for a, b in zip(old, new) if a[4] != b[4]]
        name = new_path.rsplit("/", 1)[-1]
        if not changes:
            print(f"{name}: no value differs")
            continue
        delta, (pin, related, timing, kind, _) = max(changes, key=lambda change: abs(change[0]))
        rise, (rise_pin, rise_related, rise_timing, rise_kind, _) = max(changes, key=lambda change: change[0])
        print(f"{name}: {len(changes)} of {len(old)} values differ, largest {1000 * delta:+.2f} ps "
              f"({kind} of {timing} at {pin} from {related}), largest increase {1000 * rise:+.2f} ps "
              f"({rise_kind} of {rise_timing} at {rise_pin} from {rise_related})")
    sys.exit(status)


main()
