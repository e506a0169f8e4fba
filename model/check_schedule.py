#!/usr/bin/env python3
# ==============================================================
#  check_schedule.py | modulo schedule check of the fit lane
# ==============================================================

import csv
import math
import os
import sys

LANE_COUNTS   = (3, 4, 5, 6)
UNITS         = ("div", "mult", "log2", "exp2")
HEADER        = ["n_lanes", "unit", "use", "first_cycle", "last_cycle"]
ISSUE_SPACING = 8
COLUMNS       = 512
FIFO_DEPTH    = 16
ROW_CYCLES    = 4266
ROW_GROUPS    = 3

DEFAULT_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "lane_schedule.csv")


class ScheduleError(Exception):
    pass


# ==============================================================
#  Reading
# ==============================================================

def read_schedule(path):
    if not os.path.isfile(path):
        raise ScheduleError("schedule file %s is missing" % path)
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("#"):
        raise ScheduleError("line 1 is not a '#' comment line")
    if len(lines) < 2 or [text.strip() for text in lines[1].split(",")] != HEADER:
        raise ScheduleError("line 2 is not the header '%s'" % ",".join(HEADER))

    uses = {count: {unit: [] for unit in UNITS} for count in LANE_COUNTS}
    latency = {}
    for number, row in enumerate(csv.reader(lines[2:]), start=3):
        if not row or all(not text.strip() for text in row):
            continue
        if len(row) != len(HEADER):
            raise ScheduleError("line %d has %d fields, not %d" % (number, len(row), len(HEADER)))
        count_text, unit, use, first_text, last_text = (text.strip() for text in row)
        try:
            count = int(count_text)
            first = int(first_text)
            last  = int(last_text)
        except ValueError:
            raise ScheduleError("line %d holds a field that is not an integer" % number)
        if count not in LANE_COUNTS:
            raise ScheduleError("line %d: n_lanes %d is outside 3..6" % (number, count))
        if not use:
            raise ScheduleError("line %d: empty use" % number)
        if first < 0 or last < first:
            raise ScheduleError("line %d: cycles %d..%d are not an interval from issue" % (number, first, last))

        if unit == "latency":
            if first != last:
                raise ScheduleError("line %d: latency row with first_cycle != last_cycle" % number)
            if count in latency:
                raise ScheduleError("line %d: second latency row for n_lanes %d" % (number, count))
            latency[count] = first
        elif unit in UNITS:
            uses[count][unit].append((use, first, last, number))
        else:
            raise ScheduleError("line %d: unknown unit '%s'" % (number, unit))

    for count in LANE_COUNTS:
        if count not in latency:
            raise ScheduleError("no latency row for n_lanes %d" % count)
        for unit in UNITS:
            if not uses[count][unit]:
                raise ScheduleError("no %s use for n_lanes %d" % (unit, count))
    return uses, latency


# ==============================================================
#  Checks for one lane count
# ==============================================================

def check_overlap(count, units, latency):
    period = ISSUE_SPACING * count
    failures = []
    for unit, rows in units.items():
        slots = {}
        for use, first, last, number in rows:
            if last >= latency:
                failures.append("n_lanes %d: %s use %s ends at cycle %d, not before the latency %d"
                                % (count, unit, use, last, latency))
            for cycle in range(first, last + 1):
                slot = cycle % period
                if slot in slots:
                    other, other_cycle = slots[slot]
                    failures.append("n_lanes %d: %s use %s (cycle %d) meets use %s (cycle %d) in slot %d of %d"
                                    % (count, unit, use, cycle, other, other_cycle, slot, period))
                else:
                    slots[slot] = (use, cycle)
    return failures


def simulate_issue(count, latency):
    credit = FIFO_DEPTH
    returns = []
    issues = []
    failures = []
    pixel = 0
    cycle = 0
    total = COLUMNS * ROW_GROUPS

    # Records are taken to leave the FIFO in the cycle they are written, as with dma_ready held high.
    while pixel < total:
        while returns and returns[0] <= cycle:
            returns.pop(0)
            credit += 1
        slot = (cycle // ISSUE_SPACING) % count
        if cycle % ISSUE_SPACING == 0 and credit > 0:
            issues.append(cycle)
            returns.append(cycle + latency)
            credit -= 1
            pixel += 1
        cycle += 1
        if cycle > 10 * ROW_CYCLES * ROW_GROUPS:
            failures.append("n_lanes %d: issue did not finish" % count)
            break

    spans = []
    for group in range(ROW_GROUPS):
        first = issues[group * COLUMNS]
        last  = issues[(group + 1) * COLUMNS - 1]
        spans.append(last - first + ISSUE_SPACING)
    return spans, failures


def check_lane_count(count, units, latency):
    period    = ISSUE_SPACING * count
    in_flight = math.ceil(latency / period)
    failures  = check_overlap(count, units, latency)

    # Pixels in flight against the record FIFO
    total_in_flight = math.ceil(latency / ISSUE_SPACING)
    if total_in_flight >= FIFO_DEPTH:
        failures.append("n_lanes %d: %d pixels in flight, not fewer than the %d-entry FIFO"
                        % (count, total_in_flight, FIFO_DEPTH))

    # Row-group issue time
    spans, issue_failures = simulate_issue(count, latency)
    failures += issue_failures
    for group, span in enumerate(spans):
        if span != COLUMNS * ISSUE_SPACING:
            failures.append("n_lanes %d: row group %d issues in %d cycles, not %d"
                            % (count, group, span, COLUMNS * ISSUE_SPACING))

    # Last record of a row group
    finish = (COLUMNS - 1) * ISSUE_SPACING + latency
    if finish > ROW_CYCLES:
        failures.append("n_lanes %d: last result at cycle %d after the first issue, over %d"
                        % (count, finish, ROW_CYCLES))

    uses = ", ".join("%s %d" % (unit, sum(last - first + 1 for _, first, last, _ in rows))
                     for unit, rows in units.items())
    print("n_lanes %d  period %3d  L %3d  in flight %d per lane (%2d total)  issue %s cycles"
          "  last result %d  busy cycles: %s  %s"
          % (count, period, latency, in_flight, total_in_flight,
             "/".join(str(span) for span in spans), finish, uses,
             "FAIL" if failures else "ok"))
    return failures


# ==============================================================
#  Main
# ==============================================================

def main(arguments):
    path = arguments[0] if arguments else DEFAULT_PATH
    try:
        uses, latency = read_schedule(path)
    except ScheduleError as error:
        print("FAIL %s" % error)
        return 1

    failures = []
    for count in LANE_COUNTS:
        failures += check_lane_count(count, uses[count], latency[count])
    for failure in failures:
        print("FAIL " + failure)
    print("schedule %s: %d failures" % (path, len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
