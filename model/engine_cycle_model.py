#!/usr/bin/env python3
# Transfer engine cycle model

import argparse
import json
import multiprocessing
import random
import sys
from collections import deque
from pathlib import Path

BANKS = 8
# Words of buffer per stream: four at five blocks and one more for each
# further block, unless --buffer-words sets them.
ENGINE_BUFFER_WORDS = 4
BUFFER_WORDS = None
BUFFER_KIND = "ring"
LANDING_WORDS = 2
FIFO_BYTES = 4
MEMORY_WORDS = 2048

# Grant in cycle t: bank input registers and the stream's grant register in
# t+1, macro edge at the end of t+1, read register in t+3, engine buffer entry
# from t+4. The stream acts on its grant in t+1 and asks for nothing then.
# Each block offers the banks one request a cycle, a read ahead of a write and
# otherwise the stream that was not granted last. When the stream offered in
# the last cycle lost its bank and both streams ask, the other one is offered.
# A stream's rank is, for a pattern stream, the number of words that it holds
# for its block (buffer, read pipeline and landing registers), at most 3, and
# for a capture stream 2 with a full buffer and 3 otherwise. Ranks are
# registered, so the arbiters see last cycle's. With "ranked" arbiters a block
# whose two asking streams differ in rank offers the one of lower rank, and
# each bank serves the streams below rank 3 first, round-robin between them.
# With "round-robin" arbiters ranks are not used.
# A third class, the due class: a pattern stream that holds three words and a
# capture stream with one free buffer word are due, and are served after the
# streams below rank 3 and ahead of the rest, at a bank and at a block. The
# RTL builds it at seven blocks. --due-class sets it at seven blocks (auto,
# the RTL), at any count (on), or at none (off).
READ_STAGES = 2
ARBITER = "ranked"
DUE_CLASS = "auto"
DUE_BLOCKS = 7

# Capture producers push from the start of their stream ("start"), or from the
# cycle the pattern FIFO of the same block starts to drain ("partner"), as with
# an instruction that reads F0 and pushes into F1. A case may set its own
# producer, and a "consumer_start" cycle before which no pattern FIFO drains.
PRODUCER = "start"
DEFAULT_PRODUCER = PRODUCER

DEFAULT_CASES = Path(__file__).resolve().parent.parent / "tests" / "cases" / "engine_model_cases.json"


class Buffer:
    """Engine buffer of one stream. In a ring a word is at the head as soon as
    the words ahead of it have left. In a bubble buffer a word enters at the
    tail entry and moves one entry a cycle towards the head while the entry
    ahead is free or being freed; with bypass, a word that finds the buffer
    empty enters at the head."""

    def __init__(self, kind):
        self.slots = [None] * ENGINE_BUFFER_WORDS
        self.fill = None
        self.pop = False
        self.kind = kind

    def __len__(self):
        return sum(1 for slot in self.slots if slot is not None) + int(self.fill is not None) - int(self.pop)

    def __bool__(self):
        return self.slots[0] is not None

    def head(self):
        return self.slots[0]

    def append(self, word):
        self.fill = word

    def popleft(self):
        self.pop = True
        return self.slots[0]

    def settle(self):
        if self.kind == "ring":
            words = [slot for slot in self.slots if slot is not None]
            if self.pop:
                words.pop(0)
            if self.fill is not None:
                words.append(self.fill)
            assert len(words) <= len(self.slots), "buffer overflow"
            self.slots = words + [None] * (len(self.slots) - len(words))
            self.fill = None
            self.pop = False
            return
        moving = [self.pop and self.slots[0] is not None]
        for index in range(1, len(self.slots)):
            moving.append(self.slots[index] is not None and (self.slots[index - 1] is None or moving[index - 1]))
        settled = [None] * len(self.slots)
        for index in range(len(self.slots)):
            if index + 1 < len(self.slots) and moving[index + 1]:
                settled[index] = self.slots[index + 1]
            elif not moving[index]:
                settled[index] = self.slots[index]
        if self.fill is not None:
            if self.kind == "bypass" and all(slot is None for slot in settled):
                settled[0] = self.fill
            else:
                assert settled[-1] is None, "buffer overflow"
                settled[-1] = self.fill
        self.slots = settled
        self.fill = None
        self.pop = False


class Stream:
    def __init__(self, index, capture, circular, base, length, start):
        self.index = index
        self.block = index // 2
        self.fifo = index % 2
        self.capture = capture
        self.circular = circular
        self.base = base
        self.length = length
        self.start = start
        self.active = False
        self.done = False

        # engine side
        self.read_offset = 0
        self.reads_issued = False
        self.read_pipe = [None] * READ_STAGES
        self.granted = None
        self.primed = False
        self.buffer = Buffer(BUFFER_KIND)
        self.down_credits = LANDING_WORDS
        self.up_outstanding = 0
        self.up_credit_pulse = False
        self.accepted = 0
        self.moved = 0
        self.memory_words = 0

        # block side, pattern direction
        self.landing = deque()
        self.fifo_bytes = 0
        self.fifo_words_taken = 0
        self.down_credit_pulse = False
        self.consumer_started = False
        self.first_landing = None

        # block side, capture direction
        self.block_credits = 0
        self.producer_bytes = 0
        self.up_landing = 0

        self.underruns = 0
        self.overruns = 0
        self.fifo_bytes_moved_in_window = 0
        self.max_bank_wait = 0
        self.wait = 0
        self.rank = 3
        self.rank_next = 3
        self.due = False
        self.due_next = False

    def address(self, offset):
        return (self.base + offset) % MEMORY_WORDS

    def reserved(self):
        return len(self.buffer) + sum(1 for stage in self.read_pipe if stage is not None)

    def wants_bank(self, running):
        if self.granted is not None:
            return None
        if self.capture:
            if self.buffer:
                return self.buffer.head() % BANKS
            return None
        if not (self.active and running) or self.reads_issued:
            return None
        if self.reserved() >= ENGINE_BUFFER_WORDS:
            return None
        return self.address(self.read_offset) % BANKS

    def current_rank(self):
        if self.capture:
            return 2 if len(self.buffer) >= ENGINE_BUFFER_WORDS else 3
        return min(self.reserved() + LANDING_WORDS - self.down_credits, 3)

    def current_due(self):
        if self.capture:
            return len(self.buffer) == ENGINE_BUFFER_WORDS - 1
        return self.reserved() + LANDING_WORDS - self.down_credits == 3

    def order(self, due_class):
        # rank, with a stream that is due ahead of one of rank 3 that is not
        return (self.rank, not self.due) if due_class else (self.rank,)

    def may_send(self, running):
        return (not self.capture and self.active and running and self.primed
                and bool(self.buffer) and self.down_credits > 0)

    def may_credit(self, running):
        if not (self.capture and self.active and running):
            return False
        if self.up_outstanding >= LANDING_WORDS:
            return False
        if self.up_outstanding + len(self.buffer) >= ENGINE_BUFFER_WORDS:
            return False
        return self.circular or self.accepted + self.up_outstanding < self.length

    def producer_active(self, cycle):
        if not self.capture or cycle < self.start:
            return False
        partner = self.partner
        if PRODUCER == "partner" and not partner.capture and not partner.consumer_started:
            return False
        return self.circular or self.producer_bytes < FIFO_BYTES * self.length

    def consumer_active(self):
        if self.capture or not self.consumer_started:
            return False
        return self.circular or self.fifo_words_taken * FIFO_BYTES - self.fifo_bytes < FIFO_BYTES * self.length


class Arbiter:
    def __init__(self, requesters):
        self.requesters = requesters
        self.pointer = 0

    def pick(self, requests):
        for step in range(self.requesters):
            candidate = (self.pointer + step) % self.requesters
            if candidate in requests:
                self.pointer = (candidate + 1) % self.requesters
                return candidate
        return None


def granted_or_pipe(stream):
    return stream.granted is not None or any(stage is not None for stage in stream.read_pipe)


def build_streams(case):
    blocks = case["blocks"]
    count = 2 * blocks
    rng = random.Random(case.get("seed", 1))
    modes = case.get("modes", "pattern")
    streams = []
    for index in range(count):
        if modes == "pattern":
            capture = False
        elif modes == "capture":
            capture = True
        elif modes == "mix":
            capture = index % 2 == 1
        else:
            capture = rng.random() < 0.5

        if case.get("bases") == "random":
            base = rng.randrange(MEMORY_WORDS)
        else:
            base = (8 * index * case.get("base_stride", 16)) % MEMORY_WORDS

        lengths = case.get("lengths", [MEMORY_WORDS])
        length = lengths[index % len(lengths)]
        start = rng.randrange(case.get("start_spread", 1))
        streams.append(Stream(index, capture, case.get("circular", False), base, length, start))
    for stream in streams:
        stream.partner = streams[stream.index ^ 1]
    return streams


def run_case(case):
    global ENGINE_BUFFER_WORDS, PRODUCER
    blocks = case["blocks"]
    cycles = case["cycles"]
    ENGINE_BUFFER_WORDS = BUFFER_WORDS or blocks - 1
    PRODUCER = case.get("producer", DEFAULT_PRODUCER)
    consumer_start = case.get("consumer_start", 0)
    ranked = ARBITER == "ranked"
    due_class = ranked and (DUE_CLASS == "on" or (DUE_CLASS == "auto" and blocks >= DUE_BLOCKS))
    streams = build_streams(case)
    arbiters = [Arbiter(len(streams)) for _ in range(BANKS)]
    access_turn = [0] * blocks
    lost = [None] * blocks
    down_link = [None] * blocks
    up_link = [None] * blocks
    down_turn = [0] * blocks
    up_turn = [0] * blocks
    window_start = max(stream.start for stream in streams) + case.get("settle", 200)
    window_memory_words = 0
    credit_violations = 0

    for cycle in range(cycles):
        for stream in streams:
            if cycle == stream.start:
                stream.active = True

        # take the ranks registered in the last cycle
        for stream in streams:
            stream.rank = stream.rank_next
            stream.rank_next = stream.current_rank()
            stream.due = stream.due_next
            stream.due_next = due_class and stream.current_due()

        # offer one request per block
        requests = [dict() for _ in range(BANKS)]
        offered = [None] * blocks
        for block in range(blocks):
            asking = [s for s in streams[2 * block:2 * block + 2] if s.wants_bank(True) is not None]
            if len(asking) == 2:
                reads = [s for s in asking if not s.capture]
                preferred = reads[0] if len(reads) == 1 else asking[access_turn[block]]
                other = asking[1] if preferred is asking[0] else asking[0]
                offered[block] = other if lost[block] is preferred else preferred
                if ranked and asking[0].order(due_class) != asking[1].order(due_class):
                    offered[block] = min(asking, key=lambda s: s.order(due_class))
            elif asking:
                offered[block] = asking[0]
            if offered[block] is not None:
                requests[offered[block].wants_bank(True)][offered[block].index] = True

        # arbitrate between the offered streams at each bank
        grants = set()
        for bank in range(BANKS):
            asking = requests[bank]
            if ranked and any(streams[index].rank < 3 for index in asking):
                asking = {index: True for index in asking if streams[index].rank < 3}
            elif due_class and any(streams[index].due for index in asking):
                asking = {index: True for index in asking if streams[index].due}
            winner = arbiters[bank].pick(asking)
            if winner is not None:
                grants.add(winner)
                access_turn[winner // 2] = (winner % 2) ^ 1
                if cycle >= window_start:
                    window_memory_words += 1
        for block in range(blocks):
            stream = offered[block]
            lost[block] = stream if stream is not None and stream.index not in grants else None
        for stream in streams:
            if stream.wants_bank(True) is not None and stream.index not in grants:
                stream.wait += 1
                stream.max_bank_wait = max(stream.max_bank_wait, stream.wait)
            else:
                stream.wait = 0

        # choose pattern sends and capture credits
        down_send = [None] * blocks
        for block in range(blocks):
            ready = [s for s in streams[2 * block:2 * block + 2] if s.may_send(True)]
            if len(ready) == 2:
                down_send[block] = ready[down_turn[block]]
                down_turn[block] ^= 1
            elif ready:
                down_send[block] = ready[0]
                down_turn[block] = ready[0].fifo ^ 1
        credit_give = {s.index: s.may_credit(True) for s in streams}

        # block side, pattern FIFOs
        for stream in streams:
            if stream.capture:
                continue
            stream.down_credit_pulse_next = False
            if not stream.consumer_started and stream.fifo_bytes > 0 and cycle >= consumer_start:
                stream.consumer_started = True
            reading = stream.consumer_active()
            before = stream.fifo_bytes
            if reading:
                if before > 0:
                    stream.fifo_bytes -= 1
                    if cycle >= window_start:
                        stream.fifo_bytes_moved_in_window += 1
                else:
                    stream.underruns += 1
            if (before == 1 and reading) or before == 0:
                if stream.landing:
                    stream.landing.popleft()
                    stream.fifo_bytes = FIFO_BYTES
                    stream.fifo_words_taken += 1
                    stream.down_credit_pulse_next = True

        # block side, capture FIFOs and up link
        up_send = [None] * blocks
        for block in range(blocks):
            ready = [s for s in streams[2 * block:2 * block + 2]
                     if s.capture and s.up_landing > 0 and s.block_credits > 0]
            if len(ready) == 2:
                up_send[block] = ready[up_turn[block]]
                up_turn[block] ^= 1
            elif ready:
                up_send[block] = ready[0]
                up_turn[block] = ready[0].fifo ^ 1
        for stream in streams:
            if not stream.capture:
                continue
            pushing = stream.producer_active(cycle)
            moved_up = False
            if stream.fifo_bytes == FIFO_BYTES and stream.up_landing < LANDING_WORDS:
                stream.fifo_bytes = 0
                moved_up = True
            if pushing:
                stream.producer_bytes += 1
                if stream.fifo_bytes == FIFO_BYTES:
                    stream.overruns += 1
                else:
                    stream.fifo_bytes += 1
                    if cycle >= window_start:
                        stream.fifo_bytes_moved_in_window += 1
            sent = up_send[stream.block] is stream
            stream.up_landing += int(moved_up) - int(sent)
            stream.block_credits += int(stream.up_credit_pulse) - int(sent)

        # engine side, next state
        for stream in streams:
            block = stream.block

            # land the word on the down link
            link = down_link[block]
            if link is not None and link == stream.fifo and not stream.capture:
                if len(stream.landing) >= LANDING_WORDS:
                    credit_violations += 1
                else:
                    stream.landing.append(cycle)
                    if stream.first_landing is None:
                        stream.first_landing = cycle

            # take the word on the up link
            link = up_link[block]
            if link is not None and link == stream.fifo and stream.capture:
                stream.up_outstanding -= 1
                if stream.active and (stream.circular or stream.accepted < stream.length):
                    stream.buffer.append(stream.address(stream.accepted % stream.length))
                    stream.accepted += 1

            # count returned pattern credits
            if not stream.capture and stream.down_credit_pulse:
                stream.down_credits += 1
            stream.down_credit_pulse = getattr(stream, "down_credit_pulse_next", False)

            # advance the read pipeline
            arrived = stream.read_pipe[-1]
            stream.read_pipe = [None] + stream.read_pipe[:-1]
            if arrived is not None:
                stream.buffer.append(arrived)

            # act on last cycle's grant
            granted = stream.granted
            stream.granted = stream.address(stream.read_offset) % BANKS if stream.index in grants else None
            if granted is not None:
                stream.memory_words += 1
                if stream.capture:
                    stream.buffer.popleft()
                    stream.moved += 1
                    if not stream.circular and stream.moved == stream.length:
                        stream.active = False
                        stream.done = True
                else:
                    stream.read_pipe[0] = stream.address(stream.read_offset) % BANKS
                    stream.read_offset += 1
                    if stream.read_offset == stream.length:
                        stream.read_offset = 0
                        if not stream.circular:
                            stream.reads_issued = True

            # hold the first word until the buffer is full or holds the whole stream
            in_flight = granted_or_pipe(stream)
            if len(stream.buffer) == ENGINE_BUFFER_WORDS or (stream.reads_issued and not in_flight):
                stream.primed = True

            # send the pattern word
            if down_send[block] is stream:
                stream.buffer.popleft()
                stream.down_credits -= 1
                stream.moved += 1
                if not stream.circular and stream.moved == stream.length:
                    stream.active = False
                    stream.done = True

            # give a capture credit
            stream.up_credit_pulse = credit_give[stream.index]
            if credit_give[stream.index]:
                stream.up_outstanding += 1

        for stream in streams:
            stream.buffer.settle()

        down_link = [None if s is None else s.fifo for s in down_send]
        up_link = [None if s is None else s.fifo for s in up_send]

    window = cycles - window_start
    fifo_bytes = sum(s.fifo_bytes_moved_in_window for s in streams)
    return {
        "underruns": sum(s.underruns for s in streams),
        "overruns": sum(s.overruns for s in streams),
        "fifos_hit": sum(1 for s in streams if s.underruns or s.overruns),
        "credit_violations": credit_violations,
        "fifo_rate": fifo_bytes / window if window > 0 else 0.0,
        "memory_rate": 4 * window_memory_words / window if window > 0 else 0.0,
        "max_wait": max(s.max_bank_wait for s in streams),
        "last_first_landing": max((s.first_landing or 0) for s in streams),
        "streams": len(streams),
    }


def judge(case, result):
    hit = result["underruns"] + result["overruns"] > 0
    if result["credit_violations"]:
        return False
    if case.get("expect", "pass") == "pass":
        target = 2 * case["blocks"]
        return not hit and result["memory_rate"] >= 0.98 * target
    return hit


def loop_sweep(blocks):
    # Pairs of loop lengths with every stream on one bank, and three producer timings
    pattern_lengths = list(range(8, 17)) + [20, 31]
    capture_lengths = list(range(8, 17)) + [20, 31, 64]
    cases = []
    for producer, consumer_start in (("start", 0), ("partner", 0), ("partner", 600)):
        for pattern in pattern_lengths:
            for capture in capture_lengths:
                case = {"name": f"sweep_{producer}_{consumer_start}_{pattern}_{capture}_{blocks}", "blocks": blocks,
                        "modes": "mix", "base_stride": 0, "circular": True, "lengths": [pattern, capture],
                        "producer": producer, "cycles": 6000, "expect": "pass"}
                if consumer_start:
                    case["consumer_start"] = consumer_start
                    case["settle"] = consumer_start + 200
                cases.append(case)
    return cases


def set_rules(buffer_words, landing_words, buffer_kind, producer, arbiter, due_class):
    global BUFFER_WORDS, LANDING_WORDS, BUFFER_KIND, DEFAULT_PRODUCER, ARBITER, DUE_CLASS
    DUE_CLASS = due_class
    BUFFER_WORDS = buffer_words
    LANDING_WORDS = landing_words
    BUFFER_KIND = buffer_kind
    DEFAULT_PRODUCER = producer
    ARBITER = arbiter


def main():
    global BUFFER_WORDS, LANDING_WORDS, BUFFER_KIND, DEFAULT_PRODUCER, ARBITER, DUE_CLASS
    parser = argparse.ArgumentParser(description="Cycle model of the transfer engine")
    parser.add_argument("--cases", type=Path, default=DEFAULT_CASES)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--buffer-words", type=int, default=None,
                        help="words of buffer per stream (default: one less than the blocks)")
    parser.add_argument("--landing-words", type=int, default=LANDING_WORDS)
    parser.add_argument("--buffer", choices=("ring", "bubble", "bypass"), default=BUFFER_KIND,
                        help="how a word reaches the head of the engine buffer")
    parser.add_argument("--producer", choices=("start", "partner"), default=PRODUCER,
                        help="when a capture FIFO starts to fill, for cases that do not say: at its stream's start, or with the block's pattern FIFO")
    parser.add_argument("--arbiter", choices=("ranked", "round-robin"), default=ARBITER,
                        help="how a bank and a block choose between streams")
    parser.add_argument("--due-class", choices=("auto", "on", "off"), default=DUE_CLASS,
                        help=f"the class of due streams at {DUE_BLOCKS} blocks (auto, the RTL), at any count (on), or at none (off)")
    parser.add_argument("--loop-sweep", type=int, metavar="BLOCKS",
                        help="instead of the cases, run every pair of pattern and capture loop lengths on one bank at BLOCKS blocks")
    parser.add_argument("--jobs", type=int, default=1, help="cases run side by side")
    arguments = parser.parse_args()

    # set the depths and rules under test
    BUFFER_WORDS = arguments.buffer_words
    LANDING_WORDS = arguments.landing_words
    BUFFER_KIND = arguments.buffer
    DEFAULT_PRODUCER = arguments.producer
    ARBITER = arguments.arbiter
    DUE_CLASS = arguments.due_class
    depth = f"{BUFFER_WORDS} words" if BUFFER_WORDS else "one word less than the blocks"
    print(f"engine buffer of {depth} per stream ({BUFFER_KIND}), {LANDING_WORDS} landing words per FIFO, "
          f"{ARBITER} arbiters{'' if ARBITER != 'ranked' else ', due class ' + DUE_CLASS}, capture from the {'stream start' if DEFAULT_PRODUCER == 'start' else 'pattern FIFO drain'} "
          "unless a case says")

    if arguments.loop_sweep:
        cases = loop_sweep(arguments.loop_sweep)
    else:
        cases = json.loads(arguments.cases.read_text())
    if arguments.only:
        cases = [c for c in cases if arguments.only in c["name"]]
    if not cases:
        print("no cases to run")
        return 1

    rows = []
    failures = 0
    with multiprocessing.Pool(arguments.jobs, initializer=set_rules,
                              initargs=(BUFFER_WORDS, LANDING_WORDS, BUFFER_KIND, DEFAULT_PRODUCER, ARBITER, DUE_CLASS)) as pool:
        for case, result in zip(cases, pool.imap(run_case, cases)):
            print(f"ran {case['name']} ({case['blocks']} blocks, {case['cycles']} cycles)", flush=True)
            ok = judge(case, result)
            failures += int(not ok)
            rows.append((case, result, ok))

    header = ("case", "N", "streams", "expect", "underruns", "overruns", "FIFOs hit",
              "max wait", "FIFO B/cycle", "memory B/cycle", "result")
    table = [header]
    for case, result, ok in rows:
        table.append((case["name"], str(case["blocks"]), str(result["streams"]),
                      case.get("expect", "pass"), str(result["underruns"]), str(result["overruns"]),
                      str(result["fifos_hit"]), str(result["max_wait"]),
                      f"{result['fifo_rate']:.2f}", f"{result['memory_rate']:.2f}",
                      "ok" if ok else "FAIL"))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for number, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)))
        if number == 0:
            print("  ".join("-" * width for width in widths))

    print(f"{len(rows) - failures} of {len(rows)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
