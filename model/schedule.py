#!/usr/bin/env python3
# Jute-RSG schedule model

import argparse
import math
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import jute_rsg_model as model

LANE_OPTIONS = (2, 3, 4)
LOOP_LIMIT = 16
CYCLE_LIMIT = 8000
ROWS = 256

PACKET_CYCLES = 4
QUEUE_CYCLES = 2
JUMP_CYCLES = 2
LATENCY_CYCLES = 20

# The twiddle word is addressed in one cycle and registered in the next
TWIDDLE_LATENCY = 2


class ScheduleError(Exception):
    pass


def require(condition, message):
    if not condition:
        raise ScheduleError(message)


# The last stage has no products but keeps its radix's interval and loop,
# because the pipeline timing does not change within the engine.
def pair_interval(radix, lanes):
    return max(2, math.ceil(2 * (radix - 1) / lanes))


def last_write(radix, lanes):
    return 11 + pair_interval(radix, lanes)


def loop_length(radix, lanes):
    return last_write(radix, lanes)


def write_buffer(stages, s):
    return "B" if (stages - 1 - s) % 2 == 0 else "A"


def other(buffer):
    return "A" if buffer == "B" else "B"


# Word map

def check_word_map(length):
    seen = {}
    for p in range(length):
        bank, row, half = model.word_location(length, p)
        require(0 <= bank < 4 and 0 <= row < ROWS and half in (0, 1),
                "M=%d p=%d maps outside the buffer" % (length, p))
        if (bank, row, half) in seen:
            raise ScheduleError("M=%d positions %d and %d share a location" % (length, seen[(bank, row, half)], p))
        seen[(bank, row, half)] = p
    return max(row for _, row, _ in seen)


def words_of(length, positions):
    words = defaultdict(set)
    for p in positions:
        bank, row, half = model.word_location(length, p)
        words[(bank, row)].add(half)
    for word, halves in words.items():
        require(halves == {0, 1}, "M=%d word %s is not accessed whole" % (length, word))
    return list(words)


def slot_words(length, slots):
    result = []
    for positions in slots:
        words = words_of(length, positions) if positions else []
        banks = [bank for bank, _ in words]
        require(len(banks) == len(set(banks)), "M=%d slot reaches one bank twice: %s" % (length, words))
        result.append(words)
    return result


# Pairs of one stage

def stage_pairs(length, s):
    plan = model.stage_plan(length)
    radix = plan[s]
    stride = model.strides(length)[s]
    span = stride * radix
    pairs = []
    if s < len(plan) - 1:
        require(stride % 2 == 0, "M=%d stage %d has an odd stride" % (length, s))
        for q in range(0, stride, 2):
            for h in range(length // span):
                legs = [[h * span + j * stride + q, h * span + j * stride + q + 1] for j in range(radix)]
                slot_a = sum(legs[:4], [])
                slot_b = sum(legs[4:], [])
                pairs.append((q, slot_words(length, [slot_a, slot_b])))
    else:
        butterflies = length // radix
        for h in range(0, butterflies, 2):
            slot_a = list(range(radix * h, radix * h + radix))
            slot_b = list(range(radix * (h + 1), radix * (h + 2))) if h + 1 < butterflies else []
            pairs.append((None, slot_words(length, [slot_a, slot_b])))
    return radix, pairs


# Timeline of one pilot

class Timeline:
    def __init__(self, length):
        self.length = length
        self.access = defaultdict(list)
        self.written = {}

    def use(self, cycle, buffer, bank, what):
        key = (cycle, buffer, bank)
        self.access[key].append(what)
        require(len(self.access[key]) == 1,
                "M=%d cycle %d buffer %s bank %d accessed twice: %s"
                % (self.length, cycle, buffer, bank, self.access[key]))

    def write(self, cycle, buffer, word, stage):
        self.use(cycle, buffer, word[0], ("write", stage))
        key = (buffer, word, stage)
        require(key not in self.written, "M=%d stage %s writes word %s twice" % (self.length, stage, word))
        self.written[key] = cycle

    def read(self, cycle, buffer, word, stage, source):
        self.use(cycle, buffer, word[0], ("read", stage))
        written = self.written.get((buffer, word, source))
        require(written is not None and written < cycle,
                "M=%d stage %s reads word %s before stage %s wrote it" % (self.length, stage, word, source))


def fill(length, timeline, buffer, start):
    words = [model.word_location(length, 2 * m)[:2] for m in range(length // 2)]
    cycle = start
    clashes = 0
    for m in range(0, len(words), 2):
        group = words[m:m + 2]
        timeline.write(cycle, buffer, group[0], "fill")
        if len(group) == 2 and group[1][0] == group[0][0]:
            clashes += 1
            cycle += 1
        if len(group) == 2:
            timeline.write(cycle, buffer, group[1], "fill")
        cycle += 1
    return cycle - 1, clashes


def simulate(length, lanes):
    plan = model.stage_plan(length)
    stages = len(plan)
    timeline = Timeline(length)
    report = {"length": length, "lanes": lanes, "stages": []}

    # Receive the request and jump the Gold generator
    cycle = PACKET_CYCLES + QUEUE_CYCLES + JUMP_CYCLES
    fill_buffer = other(write_buffer(stages, 0))
    fill_end, clashes = fill(length, timeline, fill_buffer, cycle)
    report["fill"] = fill_end - cycle + 1
    report["fill_clashes"] = clashes

    # Fetch twiddles one set ahead, from the start of the fill. A register set
    # is free once the last pair of its q has started, because each pair copies
    # its twiddles into the pipeline.
    fetch_free = cycle
    set_release = [cycle, cycle]
    set_count = 0

    previous_end = fill_end
    source = "fill"
    for s, radix in enumerate(plan):
        interval = pair_interval(radix, lanes)
        write_at = last_write(radix, lanes)
        target = write_buffer(stages, s)
        _, pairs = stage_pairs(length, s)
        earliest = previous_end + 1
        stalls = 0
        reads = 0
        ready = {}
        last_pair_of = {}
        for index, (q, _) in enumerate(pairs):
            last_pair_of[q] = index
        pair_start = []
        for index, (q, slots) in enumerate(pairs):
            due = earliest if index == 0 else pair_start[-1] + interval
            begin = due
            if q is not None and q not in ready:
                entries = 2 * (radix - 1)
                fetch = max(fetch_free, set_release[set_count % 2])
                fetch_free = fetch + entries
                ready[q] = fetch + entries - 1 + TWIDDLE_LATENCY
                reads += entries
                set_count += 1
            if q is not None:
                begin = max(begin, ready[q])
            stalls += begin - due
            pair_start.append(begin)
            if q is not None and last_pair_of[q] == index:
                set_release[(set_count - 1) % 2] = begin + 1

            for slot, words in enumerate(slots):
                for word in words:
                    timeline.read(begin + slot, other(target), word, s, source)
            for slot, words in enumerate(slots):
                for word in words:
                    timeline.write(begin + write_at - 1 + slot, target, word, s)

        written = sum(1 for (buffer, word, stage) in timeline.written if stage == s)
        require(written == length // 2, "M=%d stage %d writes %d of %d words" % (length, s, written, length // 2))
        end = pair_start[-1] + write_at
        report["stages"].append({"radix": radix, "pairs": len(pairs), "interval": interval,
                                 "twiddle_reads": reads, "stalls": stalls, "cycles": end - earliest + 1})
        previous_end = end
        source = s

    # Read one bin per cycle from buffer B
    require(write_buffer(stages, stages - 1) == "B", "M=%d last stage does not write B" % length)
    output_start = previous_end + 1
    for k in range(length):
        bank, row, _ = model.word_location(length, model.bin_position(length, k))
        timeline.read(output_start + k, "B", (bank, row), "output", stages - 1)
    report["output"] = length
    report["total"] = output_start + length + LATENCY_CYCLES
    return report


# Report

def loop_table(lines):
    lines.append("Read-to-write loop (cycles from the last read to the last write, limit %d)" % LOOP_LIMIT)
    lines.append("radix " + "".join("  LANES=%d" % lanes for lanes in LANE_OPTIONS))
    worst = 0
    for radix in (2, 3, 4, 5):
        counts = [loop_length(radix, lanes) for lanes in LANE_OPTIONS]
        worst = max(worst, max(counts))
        lines.append("%5d " % radix + "".join("%9d" % count for count in counts))
    return worst


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(root, "build", "model", "schedule.txt"))
    arguments = parser.parse_args()

    lines = []
    failures = []

    print("checking the word map of %d lengths" % len(model.LENGTHS), flush=True)
    largest_row = 0
    for length in model.LENGTHS:
        try:
            largest_row = max(largest_row, check_word_map(length))
        except ScheduleError as error:
            failures.append(str(error))
    print("word map: largest row %d of %d" % (largest_row, ROWS), flush=True)

    worst_loop = loop_table(lines)
    if worst_loop > LOOP_LIMIT:
        failures.append("read-to-write loop of %d cycles is over %d" % (worst_loop, LOOP_LIMIT))

    reports = defaultdict(dict)
    for lanes in LANE_OPTIONS:
        print("scheduling %d lengths at LANES=%d" % (len(model.LENGTHS), lanes), flush=True)
        for length in model.LENGTHS:
            try:
                reports[length][lanes] = simulate(length, lanes)
            except ScheduleError as error:
                failures.append("LANES=%d: %s" % (lanes, error))

    lines.append("")
    lines.append("Cycles per pilot, request packet to last beat (limit %d)" % CYCLE_LIMIT)
    lines.append("%5s  %-22s %5s %6s " % ("M", "stages", "fill", "output")
                 + "".join(" LANES=%d" % lanes for lanes in LANE_OPTIONS))
    for length in model.LENGTHS:
        if len(reports[length]) != len(LANE_OPTIONS):
            continue
        first = reports[length][LANE_OPTIONS[0]]
        plan = ",".join(str(radix) for radix in model.stage_plan(length))
        totals = "".join("%8d" % reports[length][lanes]["total"] for lanes in LANE_OPTIONS)
        lines.append("%5d  %-22s %5d %6d %s" % (length, plan, first["fill"], first["output"], totals))

    lines.append("")
    for lanes in LANE_OPTIONS:
        done = [reports[length][lanes] for length in model.LENGTHS if lanes in reports[length]]
        if not done:
            continue
        slowest = max(done, key=lambda report: report["total"])
        lines.append("LANES=%d: slowest M=%d at %d cycles, M=1620 at %d cycles"
                     % (lanes, slowest["length"], slowest["total"], reports[1620][lanes]["total"]))
        for report in done:
            if report["total"] > CYCLE_LIMIT:
                failures.append("LANES=%d M=%d takes %d cycles" % (lanes, report["length"], report["total"]))

    detail = ["", "Stages (radix, pairs, pair interval, twiddle reads, stalls, cycles including the drain)"]
    for lanes in LANE_OPTIONS:
        detail.append("")
        detail.append("LANES=%d" % lanes)
        for length in model.LENGTHS:
            if lanes not in reports[length]:
                continue
            report = reports[length][lanes]
            cells = ["r%d %d/%d tw%d st%d c%d" % (stage["radix"], stage["pairs"], stage["interval"],
                                                   stage["twiddle_reads"], stage["stalls"], stage["cycles"])
                     for stage in report["stages"]]
            detail.append("%5d fill %d (%d clashes) | %s" % (length, report["fill"], report["fill_clashes"],
                                                            " | ".join(cells)))

    print("\n".join(lines), flush=True)
    os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines + detail) + "\n")
    print("wrote %s" % arguments.out)

    if failures:
        for failure in failures:
            print("FAIL: %s" % failure)
        print("SCHEDULE FAIL")
        return 1
    print("SCHEDULE PASS: word map, bank rule, whole words and order hold for %d lengths at LANES=%s"
          % (len(model.LENGTHS), ",".join(str(lanes) for lanes in LANE_OPTIONS)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
