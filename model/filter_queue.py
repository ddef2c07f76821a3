#!/usr/bin/env python3
import argparse
import random
import sys
from multiprocessing import Pool

from sstb_model import MAX_KEY_LENGTH, filter_probe, key_hash

BANKS = 8
BANK_WORDS = 256
LANES = 2

# a key offered in cycle t is in hash stage 1 in t+1, hash stage 2 in t+2,
# request register 1 in t+3 and request register 2 in t+4, and the queue
# select writes it into its queue at the end of t+4
PIPELINE_STAGES = 4

# hold is taken from the queue counts at the start of the cycle in which it
# is high, and keys offered in that cycle and in the next two still arrive
HOLD_CYCLES = 3

RESERVE = LANES * (PIPELINE_STAGES + HOLD_CYCLES)

# the filter engine as built holds once a queue and its requests in hash stage
# 2 and the two request registers reach the threshold
QUEUE_DEPTH = 16
THRESHOLD = 8


class Bank:
    __slots__ = ("queue", "word", "phase", "merged", "served")

    def __init__(self):
        self.queue = []
        self.word = None
        self.phase = 0
        self.merged = 0
        self.served = 0

    def step(self, arrivals):
        if self.phase == 0 and self.queue:
            self.word = self.queue.pop(0)
            self.phase = 1
            self.served += 1

        for word in arrivals:
            if self.phase and word == self.word:
                self.merged += 1
            elif word in self.queue:
                self.merged += 1
            else:
                self.queue.append(word)

        occupancy = len(self.queue)
        if self.phase == 2:
            self.phase = 0
            self.word = None
        elif self.phase == 1:
            self.phase = 2
        return occupancy


def current_word(key):
    return filter_probe(key)[0]


# a bank of bits 0 to 2 of the last byte alone, which some key bytes do not reach: a bad input for the study
def last_byte_word(key):
    last = key[-1]
    bank = (key_hash(key[:-1] + bytes([last & 0xF8])) ^ last) & 7
    return (key_hash(key) & 0x7F8) | bank


# the bank of release 1.3, an XOR of key bits: h'[2:0] XOR bits 0 to 2 of every key byte, where h' hashes the key
# with bits 0 to 2 of every byte cleared. Runs of eight keys of a number rising by a fixed step meet one to three
# banks for many steps and bytes: a bad input for the study
def xor_word(key):
    fold = 0
    for byte in key:
        fold ^= byte
    bank = (key_hash(bytes(byte & 0xF8 for byte in key)) ^ fold) & 7
    return (key_hash(key) & 0x7F8) | bank


WORDS = {"current": current_word, "last byte": last_byte_word, "xor": xor_word}


# big-endian integers of up to 8 bytes that end at byte last of the key and rise by step, after random bytes and
# before a constant random tail, from a random start
def counter_keys(rng, length, last, word_of, step=1):
    width = min(8, last + 1)
    head = rng.randbytes(last + 1 - width)
    tail = rng.randbytes(length - 1 - last)
    number = rng.getrandbits(8 * width)

    def request():
        nonlocal number
        number = (number + step) % (1 << 8 * width)
        return word_of(head + number.to_bytes(width, "big") + tail)

    return request


def traffic(kind, rng, length, last, mapping, step=1):
    if kind == "random":
        return lambda: rng.getrandbits(11)
    if kind == "hot bank":
        return lambda: rng.getrandbits(8) << 3
    if kind == "one word":
        return lambda: 0x2A << 3
    if kind in ("counter", "stepped"):
        return counter_keys(rng, length, length - 1 if last is None else last, WORDS[mapping], step)
    raise ValueError(kind)


# the stepped shapes of the specification's section Filter partition: key length, last byte of the number, step
NAMED_STEPS = [(13, 12, 30), (19, 18, 31), (20, 18, 33), (17, 16, 8), (18, 16, 8), (14, 12, 60), (18, 17, 17),
               (15, 14, 50), (8, 7, 60), (5, 4, 41), (22, 16, 4), (23, 22, 11), (15, 14, 7), (16, 14, 9),
               (10, 9, 27), (24, 23, 100), (16, 14, 64), (12, 11, 64)]


def simulate(kind, seed, cycles, depth=None, lanes=LANES, length=None, last=None, mapping="current", threshold=None,
             step=1):
    """Cycle-by-cycle run of the active set. Without depth the queues are unbounded and hold never rises.
    With a threshold, hold follows the filter engine's own rule instead of the reserve."""
    rng = random.Random(seed)
    request = traffic(kind, rng, length, last, mapping, step)
    banks = [Bank() for _ in range(BANKS)]
    counts = [0] * BANKS
    pipeline = [[] for _ in range(PIPELINE_STAGES)]
    holds = [False] * HOLD_CYCLES
    full = False
    window = RESERVE // LANES
    recent = []
    rises = []
    histogram = {}
    worst_histogram = {}
    offered = 0
    stalls = 0
    held = 0
    overflow = 0
    after_hold = 0
    stall_run = 0
    longest_stall = 0

    for cycle in range(cycles):
        if threshold is None:
            hold = depth is not None and depth - max(counts) < RESERVE
        else:
            # hold is registered from the queue counts and the requests in hash
            # stage 2 and the two request registers, offered two to four cycles ago
            hold = full
            flight = list(counts)
            for offers in pipeline[1:]:
                for address in offers:
                    flight[address & 7] += 1
            full = max(flight) >= threshold
        held += hold
        if hold and not holds[-1]:
            rises.append(cycle)
        allowed = not holds[0]
        holds = holds[1:] + [hold]

        arrivals = [[] for _ in range(BANKS)]
        for address in pipeline.pop():
            arrivals[address & 7].append(address >> 3)
        counts = [bank.step(words) for bank, words in zip(banks, arrivals)]
        for occupancy in counts:
            histogram[occupancy] = histogram.get(occupancy, 0) + 1
            if depth is not None and occupancy > depth:
                overflow += 1
        worst = max(counts)
        worst_histogram[worst] = worst_histogram.get(worst, 0) + 1

        # requests that reach each queue in the cycles after hold rose
        recent = (recent + [[len(words) for words in arrivals]])[-window:]
        if rises and rises[0] == cycle - window + 1:
            rises.pop(0)
            after_hold = max(after_hold, max(sum(column) for column in zip(*recent)))

        if allowed:
            pipeline.insert(0, [request() for _ in range(lanes)])
            offered += lanes
            stall_run = 0
        else:
            pipeline.insert(0, [])
            stalls += 1
            stall_run += 1
            longest_stall = max(longest_stall, stall_run)

    return dict(histogram=histogram, worst=worst_histogram, offered=offered, stalls=stalls, held=held, overflow=overflow,
                served=sum(bank.served for bank in banks), merged=sum(bank.merged for bank in banks),
                after_hold=after_hold, longest_stall=longest_stall)


def percentile(histogram, fraction):
    total = sum(histogram.values())
    running = 0
    for value in sorted(histogram):
        running += histogram[value]
        if running >= fraction * total:
            return value
    return max(histogram)


def merge_histograms(histograms):
    merged = {}
    for histogram in histograms:
        for value, count in histogram.items():
            merged[value] = merged.get(value, 0) + count
    return merged


def run(job):
    return simulate(*job[:4], **job[4])


def main():
    parser = argparse.ArgumentParser(description="occupancy of the filter bank queues")
    parser.add_argument("--cycles", type=int, default=1_000_000)
    parser.add_argument("--seeds", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=2)
    arguments = parser.parse_args()

    seeds = list(range(1, arguments.seeds + 1))
    with Pool(arguments.jobs) as pool:
        free = pool.map(run, [("random", seed, arguments.cycles, None, {}) for seed in seeds])

    # occupancy with unbounded queues
    print(f"random keys, two a cycle, {arguments.cycles} cycles a seed, unbounded queues")
    print(f"{'seed':>6} {'p99':>5} {'p99.9':>6} {'p99.99':>7} {'p99.999':>8} {'max':>4} {'max any bank':>13}")
    for seed, result in zip(seeds, free):
        histogram = result["histogram"]
        print(f"{seed:>6} {percentile(histogram, 0.99):>5} {percentile(histogram, 0.999):>6} "
              f"{percentile(histogram, 0.9999):>7} {percentile(histogram, 0.99999):>8} "
              f"{max(histogram):>4} {max(result['worst']):>13}")
    histogram = merge_histograms(result["histogram"] for result in free)
    worst = merge_histograms(result["worst"] for result in free)
    occupancy = max(histogram)
    print(f"{'all':>6} {percentile(histogram, 0.99):>5} {percentile(histogram, 0.999):>6} "
          f"{percentile(histogram, 0.9999):>7} {percentile(histogram, 0.99999):>8} {occupancy:>4} {max(worst):>13}")
    samples = sum(histogram.values())
    print("bank-cycles at or above an occupancy:",
          ", ".join(f">={level} {sum(count for value, count in histogram.items() if value >= level) / samples:.1e}"
                    for level in range(4, occupancy + 1, 2)))
    merges = sum(result["merged"] for result in free)
    print(f"merged requests {merges} of {sum(result['offered'] for result in free)}")

    # reserve and depth
    depth = RESERVE + occupancy
    print()
    print(f"reserve {RESERVE}: {LANES} lanes x ({PIPELINE_STAGES} pipeline registers + {HOLD_CYCLES} cycles of offers once hold is high)")
    print(f"depth = reserve + occupancy = {RESERVE} + {occupancy} = {depth}")

    # held runs at that depth
    cycles = arguments.cycles // 4
    jobs = [("random", 11, cycles, depth, {}), ("hot bank", 12, cycles, depth, {}), ("one word", 13, cycles, depth, {}),
            ("random", 14, cycles, depth - 4, {}), ("hot bank", 15, cycles, RESERVE, {})]
    with Pool(arguments.jobs) as pool:
        held = pool.map(run, jobs)
    print()
    print(f"with hold, {cycles} cycles")
    print(f"{'traffic':>10} {'depth':>6} {'keys/cycle':>11} {'stall':>7} {'max occ':>8} {'overflow':>9} {'after hold':>11}")
    failed = 0
    for (kind, _, _, run_depth, _), result in zip(jobs, held):
        rate = result["offered"] / cycles
        stall = result["stalls"] / cycles
        print(f"{kind:>10} {run_depth:>6} {rate:>11.3f} {stall:>7.4f} {max(result['histogram']):>8} "
              f"{result['overflow']:>9} {result['after_hold']:>11}")
        failed += result["overflow"] > 0 or result["after_hold"] > RESERVE
    print(f"{len(jobs) - failed} passed, {failed} failed")

    # the engine's own hold rule; sorted keys must run at the full lane rate with the counter ending at every byte
    # of every length, followed by a constant tail, and so must numbers rising by a fixed step: the named shapes,
    # and at every byte of every length a power of two from 2 to 128 or a random step of 3 to 999 in turn. The bank
    # of the last byte's bits alone is run beside them on 9-byte keys whose counter ends at byte 7, and the XOR bank
    # of release 1.3 on the named shapes; both must come out short
    counter_cycles = arguments.cycles // 200
    shapes = [(length, last, 1) for length in range(1, MAX_KEY_LENGTH + 1) for last in range(length)]
    step_rng = random.Random(41)
    stepped = list(NAMED_STEPS)
    for length in range(2, MAX_KEY_LENGTH + 1):
        for last in range(1, length):
            if (length, last) in {(named[0], named[1]) for named in NAMED_STEPS}:
                continue
            step = 2 << ((length + last) // 2 % 7) if (length + last) % 2 == 0 else step_rng.randrange(3, 1000)
            if (1 << 8 * min(8, last + 1)) > 4 * step * counter_cycles:
                stepped.append((length, last, step))
    rows = [("random", "", [(None, None, 1)], LANES, cycles), ("hot bank", "", [(None, None, 1)], LANES, cycles)]
    for lanes in (2, 1):
        rows.append(("counter", "current", shapes, lanes, counter_cycles))
    for lanes in (2, 1):
        rows.append(("stepped", "current", stepped, lanes, counter_cycles))
    for lanes in (2, 1):
        rows.append(("counter", "last byte", [(9, 7, 1)], lanes, counter_cycles))
    rows.append(("stepped", "xor", NAMED_STEPS, 2, counter_cycles))
    jobs = [(kind, 21 + number, row_cycles, QUEUE_DEPTH,
             dict(lanes=lanes, length=length, last=last, mapping=mapping or "current", threshold=THRESHOLD, step=step))
            for number, (kind, mapping, group, lanes, row_cycles) in enumerate(rows) for length, last, step in group]
    with Pool(arguments.jobs) as pool:
        results = iter(pool.map(run, jobs))
    print()
    print(f"hold at {THRESHOLD} with the requests in flight, queues of {QUEUE_DEPTH}, "
          f"{cycles} cycles, sorted keys {counter_cycles} cycles a shape")
    print(f"{'traffic':>10} {'mapping':>10} {'lanes':>6} {'shapes':>7} {'keys/cycle':>11} {'hold':>7} "
          f"{'longest':>8} {'max occ':>8} {'overflow':>9} {'rate':>6}")
    sorted_failed = 0
    for kind, mapping, group, lanes, row_cycles in rows:
        results_of = [next(results) for _ in group]
        rate = min(result["offered"] for result in results_of) / row_cycles
        hold = sum(result["held"] for result in results_of) / (row_cycles * len(group))
        occupancy = max(max(result["histogram"]) for result in results_of)
        overflow = sum(result["overflow"] for result in results_of)
        longest = max(result["longest_stall"] for result in results_of)
        full_rate = rate >= 0.99 * lanes
        verdict = "" if not mapping else "full" if full_rate else "short"
        print(f"{kind:>10} {mapping:>10} {lanes:>6} {len(group) if mapping else '':>7} {rate:>11.3f} {hold:>7.4f} "
              f"{longest:>8} {occupancy:>8} {overflow:>9} {verdict:>6}")
        sorted_failed += overflow > 0 or (mapping == "current" and not full_rate) or (mapping in ("last byte", "xor")
                                                                                     and full_rate)
    print(f"{len(rows) - sorted_failed} passed, {sorted_failed} failed")
    return 1 if failed or sorted_failed else 0

if __name__ == "__main__":
    sys.exit(main())
