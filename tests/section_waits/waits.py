"""Checks of the section builder waits and the ring writes that waited, read from a bench log."""

import argparse
import re
import sys

SLICES = 8
WAIT_STATES = ("LOST", "HEAD", "SIDE", "STATUS")
FULL_WIDTH = 15

# Each slice must have this many ring writes that waited 1 and 2 cycles, at two word
# positions of a group at least, and MINIMUM_HOLDS of each way of being held.
MINIMUM_WAITS = {1: 16, 2: 8}
MINIMUM_HOLDS = 4
HOLDS = {(1, 1, 0): "held 1 cycle by a header", (1, 0, 1): "held 1 cycle by a parameter word",
         (2, 0, 1): "held 2 cycles by both parameter words"}

PROBE_LINE = re.compile(r"^(WAIT|SECTION_PROBE|RING_PROBE|RING_WIDTHS|RING_WAIT|RING_READ) ")
PATTERNS = {
    "WAIT": re.compile(r"^WAIT \S*u_slice(\d)\.u_waits state (LOST|HEAD|SIDE|STATUS) index (\d) first (-?\d+) "
                       r"cycles (\d+)$"),
    "SECTION_PROBE": re.compile(r"^SECTION_PROBE \S*u_slice(\d)\.u_waits cycles (\d+) wait_faults (\d+)$"),
    "RING_PROBE": re.compile(r"^RING_PROBE \S*u_slice(\d)\.u_waits sample_writes (\d+) wait0 (\d+) wait1 (\d+) "
                             r"wait2 (\d+) longer (\d+) unmatched (\d+) read_mismatches (\d+) other_reads (\d+)$"),
    "RING_WIDTHS": re.compile(r"^RING_WIDTHS \S*u_slice(\d)\.u_waits wait (\d) components((?: \d+){16})$"),
    "RING_WAIT": re.compile(r"^RING_WAIT \S*u_slice(\d)\.u_waits symbol (\d+) word (\d+) last (\d) wait (\d+) "
                            r"header (\d) parameters (\d) address (\d+) cycle (-?\d+)$"),
    "RING_READ": re.compile(r"^RING_READ \S*u_slice(\d)\.u_waits symbol (\d+) wait (\d+) widths (\d+) (\d+) (\d+) "
                            r"(\d+)$"),
}
STOP_LINE = re.compile(r"^limits: egress stop from cycle (\d+) to (\d+),")
SUMMARY_LINE = re.compile(r"^SUMMARY case (\S+): (\d+) cycles, .*?(\d+) sections seen .*?(\d+) missing, "
                          r".*errors (\d+)$")

results = []


def check(ok, text):
    results.append(ok)
    print(("PASS " if ok else "FAIL ") + text)


class Log:
    def __init__(self, path):
        self.records = {kind: [] for kind in PATTERNS}
        self.unparsed = []
        self.stop = None
        self.summary = None
        self.verdicts = []
        with open(path, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                if PROBE_LINE.match(line):
                    kind = line.split(" ", 1)[0]
                    found = PATTERNS[kind].match(line)
                    if found:
                        self.records[kind].append(tuple(int(g) if g.lstrip("-").isdigit() else g
                                                        for g in found.groups()))
                    else:
                        self.unparsed.append(line)
                elif line in ("BENCH PASS", "BENCH FAIL"):
                    self.verdicts.append(line)
                elif STOP_LINE.match(line):
                    self.stop = tuple(int(g) for g in STOP_LINE.match(line).groups())
                elif SUMMARY_LINE.match(line):
                    self.summary = SUMMARY_LINE.match(line).groups()

    def slices(self, kind):
        return sorted({record[0] for record in self.records[kind]})


def check_bench(log, label, status, seconds):
    if log.summary is None or len(log.verdicts) != 1:
        check(False, f"{label}: the bench ended without its summary and verdict (exit {status})")
        return
    case, cycles, sections, missing, errors = log.summary
    text = (f"{label}: bench's own checks on case {case}, {log.verdicts[0]}, {int(cycles):,} cycles, "
            f"{sections} sections seen, {missing} missing, {errors} errors, {seconds} s")
    check(log.verdicts[0] == "BENCH PASS" and status == 0 and errors == "0", text)


def check_probes(log, label, kind):
    found = log.slices(kind)
    if found != list(range(SLICES)) or len(log.records[kind]) != SLICES or log.unparsed:
        first = f", first unparsed line: {log.unparsed[0]}" if log.unparsed else ""
        check(False, f"{label}: probe summaries of slices {found}, {len(log.unparsed)} unparsed lines{first}")
        return False
    return True


def waits(log, label):
    if not check_probes(log, label, "SECTION_PROBE"):
        return
    faults = {record[0]: record[2] for record in log.records["SECTION_PROBE"]}
    for state in WAIT_STATES:
        cycles = {}
        episodes = {}
        for slice_index, name, _, _, length in log.records["WAIT"]:
            if name == state:
                cycles[slice_index] = cycles.get(slice_index, 0) + length
                episodes[slice_index] = episodes.get(slice_index, 0) + 1
        bad = sum(faults.values())
        listed = ", ".join(f"slice {s} {cycles[s]} cycles in {episodes[s]}" for s in sorted(cycles))
        text = f"{label}: {state} waits in {len(cycles)} slices" + (f": {listed}" if listed else "")
        if bad:
            text += f", {bad} wait cycles without a full output FIFO or with a move"
        check(bool(cycles) and bad == 0, text)

    # each state must also be entered in the bench's directed egress stop alone
    if log.stop is None:
        check(False, f"{label}: the bench printed no directed egress stop")
        return
    first, last = log.stop
    inside = [record for record in log.records["WAIT"] if first <= record[3] <= last]
    listed = ", ".join(f"slice {s} {name} word {index} {length} cycles from {start}"
                       for s, name, index, start, length in sorted(inside))
    missing = [state for state in WAIT_STATES if state not in {record[1] for record in inside}]
    text = f"{label}: waits entered in the directed stop, cycles {first} to {last}: {listed or 'none'}"
    if missing:
        text += f", none in {', '.join(missing)}"
    check(not missing, text)


def ring(log, label):
    if not check_probes(log, label, "RING_PROBE"):
        return
    waited = {s: [] for s in range(SLICES)}
    for record in log.records["RING_WAIT"]:
        waited[record[0]].append(record)
    reads = {s: [] for s in range(SLICES)}
    for record in log.records["RING_READ"]:
        reads[record[0]].append(record)
    for slice_index, writes, _, one, two, longer, unmatched, mismatches, _ in sorted(log.records["RING_PROBE"]):
        coded = [record[3:] for record in reads[slice_index]]
        narrow = [widths for widths in coded if min(widths) < FULL_WIDTH]
        kinds = {kind: 0 for kind in HOLDS}
        words = {wait: set() for wait in MINIMUM_WAITS}
        for _, _, word, _, wait, header, parameters, _, _ in waited[slice_index]:
            kind = (wait, header, parameters)
            if kind in kinds:
                kinds[kind] += 1
            if wait in words:
                words[wait].add(word)
        held = ", ".join(f"{count} {HOLDS[kind]}" for kind, count in kinds.items())
        text = (f"{label}: slice {slice_index}, {writes} rotated words written, {one} waited 1 cycle, {two} waited 2 "
                f"and {longer} longer ({held}), at {len(words[1])} and {len(words[2])} word positions of a group, "
                f"{len(coded)} of them read, {len(coded) - len(narrow)} at width {FULL_WIDTH} in all four components")
        problems = []
        for wait, count in ((1, one), (2, two)):
            if count < MINIMUM_WAITS[wait]:
                problems.append(f"fewer than {MINIMUM_WAITS[wait]} waited {wait} cycles")
            if len(words[wait]) < 2:
                problems.append(f"the words that waited {wait} cycles share one position")
        for kind, count in kinds.items():
            if count < MINIMUM_HOLDS:
                problems.append(f"fewer than {MINIMUM_HOLDS} {HOLDS[kind]}")
        if longer:
            problems.append(f"{longer} waited more than 2 cycles")
        if unmatched or mismatches:
            problems.append(f"{unmatched} writes and {mismatches} reads not matched by the probe")
        if len(coded) != one + two:
            problems.append("a waited word was not read back once")
        if narrow:
            problems.append(f"{len(narrow)} coded below width {FULL_WIDTH}")
        if problems:
            text += ", " + ", ".join(problems)
        check(not problems, text)

    exercised = set()
    with_wait = set()
    for _, wait, counts in log.records["RING_WIDTHS"]:
        for width, count in enumerate(int(c) for c in counts.split()):
            if count:
                exercised.add(width)
                if wait:
                    with_wait.add(width)
    print(f"note: samples coded at widths {sorted(exercised)}, those of waited writes at {sorted(with_wait)}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("waits", "ring"))
    parser.add_argument("log")
    parser.add_argument("label")
    parser.add_argument("status", type=int)
    parser.add_argument("seconds")
    args = parser.parse_args()
    try:
        log = Log(args.log)
    except OSError as error:
        check(False, f"{args.label}: cannot read the bench log, {error}")
        return 1
    check_bench(log, args.label, args.status, args.seconds)
    if args.kind == "waits":
        waits(log, args.label)
    else:
        ring(log, args.label)
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
