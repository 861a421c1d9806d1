#!/usr/bin/env python3
"""Cycle model of the crossbar's two-slot arbitration, for drop rates of cell tables."""

import argparse
import random

WORD_CYCLE = [(15 * k + 3) // 4 for k in range(8)]
CELL_WORD = [1, 1, 2, 3, 3, 4, 5, 5, 6]
LANES = 32
STREAMS = 16
BANKS = 16
SLOTS = 8
WINDOW = 30
PERIOD = 30


def stream_arrivals(table):
    """Cycle at which each cell reaches its queue, relative to the first window cycle.

    A pipe loads the cells of a word into four fixed slots (cells A and B of its even lane,
    then of its odd lane) in the cycle after the word is taken, and hands out the lowest
    loaded slot in every cycle. A masked cell takes its turn but never reaches the queue.
    The first cell of word 1 arrives as the window opens.
    """
    first_pick = WORD_CYCLE[1] + 2
    arrivals = [[] for _ in range(STREAMS)]
    for stream in range(STREAMS):
        loads = []
        for side, lane in enumerate((2 * stream, 2 * stream + 1)):
            for cell, word in enumerate(CELL_WORD):
                second = cell > 0 and CELL_WORD[cell - 1] == word
                loads.append((WORD_CYCLE[word] + 1, 2 * side + second, table[lane][cell]))
        waiting = {}
        cycle = min(load for load, _, _ in loads)
        while loads or waiting:
            if waiting:
                slot = min(waiting)
                bank = waiting.pop(slot)
                if bank is not None:
                    arrivals[stream].append((cycle - first_pick, bank))
            for load, slot, bank in [item for item in loads if item[0] == cycle]:
                waiting[slot] = bank
            loads = [item for item in loads if item[0] != cycle]
            cycle += 1
    return arrivals


class Crossbar:
    def __init__(self):
        self.slots = [[None] * SLOTS for _ in range(STREAMS)]
        self.pointer = [0] * BANKS
        self.granted_last = []
        self.freeing = []
        self.drops = {}
        self.binned = {}

    def count(self, store, bx, bank):
        store[(bx, bank)] = store.get((bx, bank), 0) + 1

    def step(self, cycle, arriving):
        # A slot granted two cycles ago is free again. The one granted in the cycle before is
        # still valid and visible, but no bank may grant it.
        for stream, slot in self.freeing:
            self.slots[stream][slot] = None
        self.freeing = self.granted_last
        self.granted_last = []

        # Cells of a closed window leave at one per queue per cycle
        for stream in range(STREAMS):
            for slot in range(SLOTS):
                cell = self.slots[stream][slot]
                if cell is not None and cycle > cell[0] * PERIOD + WINDOW - 1 and cell[2] != "granted":
                    self.count(self.drops, cell[0], cell[1])
                    self.slots[stream][slot] = None
                    break

        # Arrivals take the lowest free slot, or are dropped at a full queue
        for stream, bx, bank in arriving:
            queue = self.slots[stream]
            if cycle > bx * PERIOD + WINDOW - 1:
                self.count(self.drops, bx, bank)
                continue
            for slot in range(SLOTS):
                if queue[slot] is None:
                    queue[slot] = (bx, bank, "queued")
                    break
            else:
                self.count(self.drops, bx, bank)

        # Each bank picks round robin over the first two valid slots of every queue
        grants = []
        for bank in range(BANKS):
            candidates = []
            for stream in range(STREAMS):
                seen = 0
                for slot in range(SLOTS):
                    cell = self.slots[stream][slot]
                    if cell is None:
                        continue
                    seen += 1
                    if seen > 2:
                        break
                    bx, cell_bank, state = cell
                    open_window = bx * PERIOD <= cycle <= bx * PERIOD + WINDOW - 1
                    if cell_bank == bank and state == "queued" and open_window:
                        candidates.append((stream, slot))
            if not candidates:
                continue
            order = sorted(candidates, key=lambda c: ((c[0] - self.pointer[bank]) % STREAMS, c[1]))
            stream, slot = order[0]
            self.pointer[bank] = (stream + 1) % STREAMS
            grants.append((bank, stream, slot))
        for bank, stream, slot in grants:
            bx = self.slots[stream][slot][0]
            self.slots[stream][slot] = (bx, bank, "granted")
            self.granted_last.append((stream, slot))
            self.count(self.binned, bx, bank)


def run(tables):
    """Run BXs back to back, one table each, and return the cells dropped per BX."""
    events = {}
    for bx, table in enumerate(tables):
        for stream, cells in enumerate(stream_arrivals(table)):
            for cycle, bank in cells:
                events.setdefault(bx * PERIOD + cycle, []).append((stream, bx, bank))
    crossbar = Crossbar()
    for cycle in range(len(tables) * PERIOD + 3 * PERIOD):
        crossbar.step(cycle, events.get(cycle, []))
    dropped = [0] * len(tables)
    for (bx, _), count in crossbar.drops.items():
        dropped[bx] += count
    return dropped


def workload_table():
    return [[(9 * lane + cell) % 16 for cell in range(9)] for lane in range(LANES)]


def mix(a, b, c, d):
    """The testbench's seeded hash, in 32-bit arithmetic."""
    mask = 0xFFFFFFFF
    h = (0x9E3779B9 ^ a) & mask
    h = ((h ^ (h >> 15)) * 0x2C1B3C6D) & mask
    h ^= b
    h = ((h ^ (h >> 12)) * 0x297A2D39) & mask
    h ^= c
    h = ((h ^ (h >> 15)) * 0x2C1B3C6D) & mask
    h ^= d
    h = ((h ^ (h >> 13)) * 0x297A2D39) & mask
    return h ^ (h >> 16)


def next_random(state):
    mask = 0xFFFFFFFF
    state ^= (state << 13) & mask
    state ^= state >> 17
    state ^= (state << 5) & mask
    return state & mask


def shuffled_table(number):
    """The workload table with the cells of each lane in the testbench's seeded order."""
    table = []
    for lane in range(LANES):
        state = mix(number, lane, 13, 7) | 1
        order = list(range(9))
        for i in range(8, 0, -1):
            state = next_random(state)
            other = state % (i + 1)
            order[i], order[other] = order[other], order[i]
        table.append([(9 * lane + order[cell]) % 16 for cell in range(9)])
    return table


def random_table(rng):
    banks = [index % 16 for index in range(288)]
    rng.shuffle(banks)
    return [[banks[9 * lane + cell] for cell in range(9)] for lane in range(LANES)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tables", type=int, default=2000, help="random tables to try")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--orders", type=int, default=0,
                        help="print the lowest-numbered per-lane orders of the workload table that bin whole")
    args = parser.parse_args()

    if args.orders > 0:
        whole = []
        number = 0
        while len(whole) < args.orders:
            if run([shuffled_table(number)])[0] == 0:
                whole.append(number)
            number += 1
        print(f"orders binned whole alone: {', '.join(str(n) for n in whole)}")
        return

    alone = run([workload_table()])[0]
    steady = run([workload_table()] * 20)
    print(f"workload table: {alone} dropped alone, {sum(steady)} in 20 BXs back to back")

    rng = random.Random(args.seed)
    tables = [random_table(rng) for _ in range(args.tables)]
    for name, drops in (("alone", [run([t])[0] for t in tables]), ("back to back", run(tables))):
        losing = sum(1 for d in drops if d > 0)
        print(f"random tables {name}: {losing} of {len(drops)} drop cells ({100.0 * losing / len(drops):.1f}%), "
              f"{sum(drops) / len(drops):.2f} cells dropped per BX on average, at most {max(drops)}")


if __name__ == "__main__":
    main()
