#!/usr/bin/env python3
# Azov-HGE cycle model

import argparse
import os
import random
import sys
import time
from collections import defaultdict, deque

# Keep bytecode out of the source tree
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import hge_model

# Pipeline depths in cycles
MARCHER_STAGES = 4  # step, grid address, grid read, drop decision
SPINE_OUT_STAGES = 3  # issue register, two spine stages
CREDIT_RETURN_STAGES = 4  # credit register, two return stages, counter
AFTER_LAST_GRANT = 8  # bank address, read (2), lane select, blend (3), output register
RETURN_STAGES = 3  # two spine stages, realignment write

WORKLOADS = ("sustained", "peak", "latency", "stride", "random")


class WindowEntry:
    __slots__ = ("sample", "pending", "last_grant")

    def __init__(self, sample, reads):
        self.sample = sample
        self.pending = list(reads)
        self.last_grant = None


class Partition:

    def __init__(self, level, reads, fifo_depth, window_size, banks):
        self.level = level
        self.reads = reads
        self.fifo_depth = fifo_depth
        self.window_size = window_size
        self.banks = banks
        self.fifo = deque()
        self.scale_hash = [None, None, None]
        self.window = []
        self.last_result = -1
        self.fifo_peak = 0

    def arrive(self, edge, sample):
        self.fifo.append((edge, sample))
        if len(self.fifo) > self.fifo_depth:
            raise RuntimeError(f"level {self.level}: input FIFO overflow")
        self.fifo_peak = max(self.fifo_peak, len(self.fifo))

    # Run cycle t and return the results and the pop of edge t + 1
    def step(self, t):
        window = self.window

        # Grant the oldest waiting request of each bank
        granted = {}
        for entry in window:
            for key in entry.pending:
                bank = key >> 8
                if bank not in granted:
                    granted[bank] = key
            if len(granted) == self.banks:
                break

        # Serve every waiting request for a granted word
        if granted:
            served = set(granted.values())
            for entry in window:
                if entry.pending:
                    remaining = [key for key in entry.pending if key not in served]
                    if not remaining:
                        entry.last_grant = t
                    entry.pending = remaining

        # Retire complete samples in order
        results = []
        while window and not window[0].pending:
            entry = window.pop(0)
            result_edge = max(entry.last_grant + AFTER_LAST_GRANT, self.last_result + 1)
            self.last_result = result_edge
            results.append((entry.sample, result_edge))

        # Advance scale and hash under one enable
        stages = self.scale_hash
        popped = False
        if stages[2] is None or len(window) < self.window_size:
            if stages[2] is not None:
                window.append(WindowEntry(stages[2], self.reads[stages[2]]))
            stages[2] = stages[1]
            stages[1] = stages[0]
            stages[0] = None
            if self.fifo and self.fifo[0][0] <= t:
                stages[0] = self.fifo.popleft()[1]
                popped = True
        return results, popped


class Result:

    def __init__(self, transfers, latencies, residences, partitions, stalls):
        self.transfers = transfers
        self.latencies = latencies
        self.residences = residences
        self.partitions = partitions
        self.stalls = stalls

    def rate(self, window):
        if len(self.transfers) < 2:
            return 0.0
        first = self.transfers[0]
        count = sum(1 for edge in self.transfers if first < edge <= first + window)
        return 1000.0 * count / window

    def max_latency(self):
        return max(self.latencies) if self.latencies else 0


def request_table(positions, resolutions, banks, folded):
    table = []
    cache = {}
    for level, resolution in enumerate(resolutions):
        level_table = []
        for position in positions:
            cell, _ = hge_model.scale(position, resolution)
            reads = cache.get((cell, resolution))
            if reads is None:
                reads = tuple((bank << 8) | word for bank, word in hge_model.cell_reads(cell, banks, folded))
                cache[(cell, resolution)] = reads
            level_table.append(reads)
        table.append(level_table)
        cache.clear()
    return table


def simulate(reads, fifo_depth, slots, window_size, banks, lone=False, credit_delay=0, slot_delay=0):
    count = len(reads[0])
    levels = len(reads)
    partitions = [Partition(level, reads[level], fifo_depth, window_size, banks) for level in range(levels)]
    credits = [fifo_depth] * levels
    free_slots = slots
    credit_events = defaultdict(lambda: [0] * levels)
    slot_events = defaultdict(int)
    arrivals = [[None] * levels for _ in range(count)]
    arrived = [0] * count
    transfers = []
    accepted = []
    issued = []
    latencies = []
    residences = []
    stalls = {"credit": 0, "slot": 0, "both": 0}
    next_issue = 0
    next_output = 0
    last_load = -1
    ready_cycle = MARCHER_STAGES
    accept_edge = 0
    limit = 40 * count + 1000
    t = 0
    while t < limit:

        # Return credits and slots due at edge t
        if t in credit_events:
            for level, value in enumerate(credit_events.pop(t)):
                credits[level] += value
        if t in slot_events:
            free_slots += slot_events.pop(t)

        # Issue one sample at most
        if next_issue < count and t >= ready_cycle:
            credit_ok = min(credits) > 0
            slot_ok = free_slots > 0
            if credit_ok and slot_ok:
                for level in range(levels):
                    credits[level] -= 1
                    partitions[level].arrive(t + 1 + SPINE_OUT_STAGES, next_issue)
                free_slots -= 1
                accepted.append(accept_edge)
                issued.append(t + 1)
                next_issue += 1
                if not lone:
                    ready_cycle = max(MARCHER_STAGES + next_issue, t + 1)
                else:
                    ready_cycle = limit
            elif not credit_ok and not slot_ok:
                stalls["both"] += 1
            elif not credit_ok:
                stalls["credit"] += 1
            else:
                stalls["slot"] += 1

        # Run every partition
        for partition in partitions:
            results, popped = partition.step(t)
            if popped:
                credit_events[t + 1 + CREDIT_RETURN_STAGES + credit_delay][partition.level] += 1
            for sample, result_edge in results:
                arrivals[sample][partition.level] = result_edge + RETURN_STAGES
                arrived[sample] += 1

        # Present the oldest sample once every level is in
        while next_output < count and arrived[next_output] == levels:
            load = max(max(arrivals[next_output]) + 1, last_load + 1)
            last_load = load
            transfer = load + 1
            transfers.append(transfer)
            latencies.append(transfer - accepted[next_output])
            residences.append(transfer - issued[next_output])
            slot_events[transfer + slot_delay] += 1
            next_output += 1
            if lone and next_issue < count:
                accept_edge = transfer + 1
                ready_cycle = accept_edge + MARCHER_STAGES

        if next_output == count:
            break
        t += 1

    if next_output < count:
        raise RuntimeError(f"only {next_output} of {count} samples left in {limit} cycles")
    return Result(transfers, latencies if lone else [], residences, partitions, stalls)


def workload_positions(name, samples, seed, resolution=None, banks=8, folded=True):
    per_ray = 1 if name in ("latency", "random") else 64
    rays = max(1, -(-samples // per_ray))
    resolutions, _, ray_list = hge_model.workload(name, rays, seed, resolution)
    if name == "latency" and (banks != 8 or not folded):
        ray_list = hge_model.latency_rays(random.Random(seed), rays, resolutions, banks, folded)
    positions = []
    for _, _, count, origin, step in ray_list:
        positions.extend(position for _, position in hge_model.march(origin, step, count))
    return resolutions, positions[:samples] if name != "latency" else positions


class Model:

    def __init__(self, name, samples, seed=1, banks=8, folded=True, resolution=None):
        self.name = name
        self.banks = banks
        self.folded = folded
        self.resolutions, positions = workload_positions(name, samples, seed, resolution, banks, folded)
        self.reads = request_table(positions, self.resolutions, banks, folded)

    def run(self, fifo_depth=16, slots=24, window_size=4, credit_delay=0, slot_delay=0):
        lone = self.name == "latency"
        return simulate(self.reads, fifo_depth, slots, window_size, self.banks, lone=lone,
                        credit_delay=credit_delay, slot_delay=slot_delay)


def describe(model, result, measure):
    if model.name == "latency":
        histogram = defaultdict(int)
        for value in result.latencies:
            histogram[value] += 1
        spread = ", ".join(f"{value}: {histogram[value]}" for value in sorted(histogram))
        return f"latency_cycles {result.max_latency()} over {len(result.latencies)} samples ({spread})"
    window = min(measure, result.transfers[-1] - result.transfers[0])
    fifo_peak = max(partition.fifo_peak for partition in result.partitions)
    return (f"samples_per_kcycle {result.rate(window):.1f} over {window} cycles, "
            f"issue stalls credit {result.stalls['credit']} slot {result.stalls['slot']} both {result.stalls['both']}, "
            f"FIFO peak {fifo_peak}, slot held {sum(result.residences) / len(result.residences):.1f} mean "
            f"{max(result.residences)} max")


def samples_needed(name, measure):
    return measure + 400 if name != "latency" else 0


def command_run(arguments):
    started = time.time()
    for banks in arguments.banks:
        for folded in arguments.mappings:
            model = Model(arguments.workload, samples_needed(arguments.workload, arguments.measure) or arguments.samples,
                          arguments.seed, banks, folded, arguments.resolution)
            for window_size in arguments.window:
                result = model.run(arguments.fifo, arguments.slots, window_size,
                                   arguments.credit_delay, arguments.slot_delay)
                mapping = "folded" if folded else "plain"
                loops = ""
                if arguments.credit_delay or arguments.slot_delay:
                    loops = f" loops +{arguments.credit_delay} +{arguments.slot_delay}"
                print(f"{arguments.workload} banks {banks} {mapping} window {window_size} "
                      f"F {arguments.fifo} D {arguments.slots}{loops}: {describe(model, result, arguments.measure)}",
                      flush=True)
    print(f"done in {time.time() - started:.0f} s", flush=True)


def command_sweep(arguments):
    started = time.time()
    models = [Model(name, samples_needed(name, arguments.measure), arguments.seed) for name in ("sustained", "peak")]

    # Reference point with deep buffers
    reference = {}
    for model in models:
        reference[model.name] = model.run(64, 64).rate(arguments.measure)
        print(f"{model.name} F 64 D 64: {reference[model.name]:.1f}", flush=True)

    def measure(fifo_depth, slots):
        figures = []
        worst = 0.0
        for model in models:
            rate = model.run(fifo_depth, slots).rate(arguments.measure)
            loss = 100.0 * (reference[model.name] - rate) / reference[model.name]
            worst = max(worst, loss)
            figures.append(f"{model.name} {rate:.1f} ({round(-loss, 2) + 0.0:+.2f}%)")
        return ", ".join(figures), worst

    # Sweep one depth with the other at 64
    smallest = {}
    for label, values in (("F", arguments.fifo_values), ("D", arguments.slot_values)):
        passing = []
        for value in values:
            text, worst = measure(*((value, 64) if label == "F" else (64, value)))
            passing.append((value, worst <= arguments.tolerance))
            print(f"{label} {value:2d}: {text}", flush=True)
        for index, (value, _) in enumerate(passing):
            if all(ok for _, ok in passing[index:]):
                smallest[label] = value
                break

    # Check the smallest pair and the planned pair together
    for label, (fifo_depth, slots) in (("smallest", (smallest["F"], smallest["D"])), ("planned", (16, 24))):
        text, worst = measure(fifo_depth, slots)
        verdict = "within" if worst <= arguments.tolerance else "outside"
        print(f"{label} F {fifo_depth} D {slots}: {text}, {verdict} {arguments.tolerance}%", flush=True)
    print(f"done in {time.time() - started:.0f} s", flush=True)


def command_classes(arguments):
    for banks in arguments.banks:
        for folded in (False, True):
            mapping = "folded" if folded else "plain"
            for resolution in arguments.resolutions:
                distinct, reads = conflict_classes(resolution, banks, folded)
                total = resolution ** 3
                bank_text = ", ".join(f"{count} banks {100.0 * distinct.get(count, 0) / total:.2f}%"
                                      for count in sorted(distinct, reverse=True))
                read_text = ", ".join(f"{count}: {100.0 * reads[count] / total:.2f}%" for count in sorted(reads))
                print(f"banks {banks} {mapping} R {resolution}: {bank_text}; "
                      f"reads on the busiest bank {read_text}", flush=True)


# Count cells by the rank of their three axis bank differences
def conflict_classes(resolution, banks, folded):
    def bank_difference(axis_index):
        return lambda value: (hge_model.bank_of(axis_index(value), banks, folded)
                              ^ hge_model.bank_of(axis_index(value + 1), banks, folded))

    axes = [
        lambda value: value % hge_model.TABLE_ENTRIES,
        lambda value: (value * hge_model.PRIME_Y) % hge_model.TABLE_ENTRIES,
        lambda value: (value * hge_model.PRIME_Z) % hge_model.TABLE_ENTRIES,
    ]
    histograms = []
    for axis in axes:
        difference = bank_difference(axis)
        histogram = defaultdict(int)
        for value in range(resolution):
            histogram[difference(value)] += 1
        histograms.append(histogram)
    distinct = defaultdict(int)
    for ax, count_x in histograms[0].items():
        for ay, count_y in histograms[1].items():
            for az, count_z in histograms[2].items():
                span = {0}
                for vector in (ax, ay, az):
                    span |= {value ^ vector for value in span}
                distinct[len(span)] += count_x * count_y * count_z

    # Sample the busiest bank, since corners on one bank can share a word
    generator = random.Random(7)
    reads = defaultdict(int)
    trials = 100000
    for _ in range(trials):
        cell = tuple(generator.randrange(resolution) for _ in range(3))
        per_bank = defaultdict(int)
        for bank, _ in hge_model.cell_reads(cell, banks, folded):
            per_bank[bank] += 1
        reads[max(per_bank.values())] += 1
    scaled = {count: value * resolution ** 3 / trials for count, value in reads.items()}
    return distinct, scaled


def main():
    parser = argparse.ArgumentParser(description="Azov-HGE cycle model")
    commands = parser.add_subparsers(dest="command", required=True)

    run = commands.add_parser("run", help="one workload at the given sizes")
    run.add_argument("workload", choices=WORKLOADS)
    run.add_argument("--fifo", type=int, default=16, help="input FIFO depth F")
    run.add_argument("--slots", type=int, default=24, help="realignment slots D")
    run.add_argument("--window", type=int, nargs="+", default=[4], help="window sizes")
    run.add_argument("--banks", type=int, nargs="+", default=[8], choices=[4, 8, 16])
    run.add_argument("--mapping", choices=["folded", "plain", "both"], default="folded")
    run.add_argument("--resolution", type=int, help="one resolution for every level")
    run.add_argument("--measure", type=int, default=20000, help="measurement window in cycles")
    run.add_argument("--samples", type=int, default=2000, help="lone samples for the latency workload")
    run.add_argument("--seed", type=int, default=1)
    run.add_argument("--credit-delay", type=int, default=0, help="cycles added to the credit loop")
    run.add_argument("--slot-delay", type=int, default=0, help="cycles added to the realignment slot loop")
    run.set_defaults(handler=command_run)

    sweep = commands.add_parser("sweep", help="sustained and peak rates against F and D")
    sweep.add_argument("--fifo-values", type=int, nargs="+", default=[8, 9, 10, 12, 14, 16, 20, 24, 32, 48])
    sweep.add_argument("--slot-values", type=int, nargs="+", default=[20, 21, 22, 23, 24, 25, 26, 28, 32, 40, 48])
    sweep.add_argument("--tolerance", type=float, default=1.0, help="allowed loss in percent")
    sweep.add_argument("--measure", type=int, default=20000)
    sweep.add_argument("--seed", type=int, default=1)
    sweep.set_defaults(handler=command_sweep)

    classes = commands.add_parser("classes", help="self-conflict classes of lone cells")
    classes.add_argument("--banks", type=int, nargs="+", default=[8], choices=[4, 8, 16])
    classes.add_argument("--resolutions", type=int, nargs="+", default=[2048])
    classes.set_defaults(handler=command_classes)

    arguments = parser.parse_args()
    if arguments.command == "run":
        arguments.mappings = {"folded": [True], "plain": [False], "both": [False, True]}[arguments.mapping]
    arguments.handler(arguments)


if __name__ == "__main__":
    main()
