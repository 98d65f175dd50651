#!/usr/bin/env python3
"""Cycle-level estimate of the sustained detection rate on the flight-line workload.

The estimate follows the microarchitecture of the specification, one cycle at a time:

* The source always has a beat. ``det_ready`` is registered and is high while
  the two-place skid buffer D0 holds at most one beat.
* D0 and L1 to L5 advance together unless the stall flag is set. The flag is
  registered from the update file and is set for the next cycle when the free
  entries are fewer than the valid detections in D0 to L5 plus two (the beat
  that the skid buffer can still take).
* The update file merges both lanes of L5 against every entry and against
  each other, and allocates misses into free entries. A hit on an entry that
  drains in the same cycle allocates a new entry. Drained entries are free
  from the next cycle.
* Up to two entries drain a cycle, oldest first among those whose bank has a
  credit. Each bank has one credit per place of its input queue. A drain
  passes R1 and R2 and is written into the queue at the end of R2. A pop from
  the queue is returned through a register, and the counter takes it one cycle
  later. That round trip is five cycles, so the queue has five places.
* A bank starts one request a cycle in B0. The compare in B2 sees every
  earlier write (the forwards are exact). A request that finds another voxel
  re-enters B0 in the next cycle at the next word, ahead of the queue, so a
  probe step costs three cycles. After the fourth word the update is dropped.
* A frame-start beat that completes the window is held at the head of D0 until
  the lanes, the update file, R1, R2 and every bank are empty. The sweep then
  takes 4,096 cycles plus its pipeline.

The rate is the number of valid detections taken, divided by the cycles from
the first beat taken to the last, less the cycles from the hold of a
completing frame-start beat to the end of its sweep.

Left out: geometry loading (one packet a frame is always committed in time),
the reset clear, output stalls (vox_ready is held high), register traffic,
clock gating, and any stage that the RTL adds for timing. Counts are not
carried, but the bank tables are: the last column gives the windows in which
a voxel takes another word, or another voxel is dropped, than in the
reference model. The latency column is the longest time from L1 to the final
write or drop of an update.
"""

import argparse
import collections
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import enza_vox_model as vox  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(REPOSITORY, "tests", "cases")

SKID_PLACES = 2
LANE_STAGES = 5
DRAIN_PORTS = 2
QUEUE_PLACES = 5
SWEEP_CYCLES = vox.SLOTS + 5


# WORKLOAD

def load_workload(folder):
    """Beats as (start, [key or None for each valid slot]) and the FRAMES setting."""
    geometry_words = vox.read_hex(os.path.join(folder, "flight_line_geo.hex"))
    raw_beats = vox.read_hex(os.path.join(folder, "flight_line_det.hex"))
    writes = vox.read_hex(os.path.join(folder, "flight_line_cfg.hex"))
    frames = vox.FRAMES_RESET
    for value in writes:
        if value >> 32 == vox.FRAMES:
            frames = value & 0xFFFF

    packets = [vox.Geometry.from_words(geometry_words[index:index + vox.PACKET_WORDS])
               for index in range(0, len(geometry_words), vox.PACKET_WORDS)]
    beats = []
    frame = -1
    for data in raw_beats:
        slots = vox.unpack_beat(data)
        start = vox.unpack_slot(slots[0])[1]
        if start:
            frame += 1
        if frame < 0:
            continue
        keys = []
        for bits in slots:
            valid, _, row, col, range_bin = vox.unpack_slot(bits)
            if not valid:
                continue
            position = vox.project(packets[frame], row, col, range_bin)
            keys.append(vox.voxel_key(*position) if vox.in_grid(*position) else None)
        beats.append((bool(start), keys))
    return beats, frames


def reference_windows(beats, frames):
    """Word of every voxel and the voxels dropped, per window, in the reference model's order."""
    windows = []
    placed = {}
    dropped = set()
    table = vox.Table()
    frame_count = 0
    for start, keys in beats:
        if start:
            if frame_count and frames and frame_count >= frames:
                windows.append((placed, dropped))
                placed, dropped, table = {}, set(), vox.Table()
                frame_count = 0
            frame_count += 1
        for key in keys:
            if key is None:
                continue
            slot = table.update(key, 1)
            if slot is None:
                dropped.add(key)
            else:
                placed[slot] = key
    windows.append((placed, dropped))
    return windows


# BLOCK

class Bank:
    def __init__(self):
        self.queue = collections.deque()
        self.stages = [None, None, None]  # B0, B1, B2
        self.words = {}

    def busy(self):
        return bool(self.queue) or any(self.stages)


class Estimate:
    def __init__(self, beats, frames, entries):
        self.beats = beats
        self.frames = frames
        self.entries = entries

    def run(self):
        beats = self.beats
        banks = [Bank() for _ in range(vox.BANKS)]
        credits = [QUEUE_PLACES] * vox.BANKS
        returns = []
        router = [[], []]  # R1, R2: (bank, key, taken cycle)
        file_entries = []  # [key, bank, taken cycle] in age order
        skid = collections.deque()  # [start, keys]
        lanes = [None] * LANE_STAGES  # (keys, taken cycle)
        det_ready = True
        stall = False
        held = False
        hold_start = 0
        source = 0
        frame_count = 0

        cycle = 0
        first_take = None
        last_take = None
        sweep_cycles = 0
        taken = 0
        stats = collections.Counter()
        windows = []
        placed = {}
        dropped = set()

        while True:
            # BANKS
            pops = []
            for number, bank in enumerate(banks):
                request = bank.stages[2]
                reentry = None
                if request is not None:
                    key, offset, since = request
                    address = (vox.home_of(vox.slot_of(key)) + offset) % vox.BANK_WORDS
                    occupant = bank.words.get(address)
                    if occupant is None or occupant == (key, offset):
                        bank.words[address] = (key, offset)
                        placed[(number << 9) | address] = key
                        stats["latency"] = max(stats["latency"], cycle - since)
                    else:
                        stats["probe_steps"] += 1
                        if offset + 1 < vox.PROBE_LIMIT:
                            reentry = (key, offset + 1, since)
                        else:
                            dropped.add(key)
                            stats["dropped_updates"] += 1
                            stats["latency"] = max(stats["latency"], cycle - since)
                head = reentry
                if head is None and bank.queue:
                    head = bank.queue.popleft()
                    pops.append(number)
                bank.stages = [head, bank.stages[0], bank.stages[1]]
            for number, key, since in router[1]:
                banks[number].queue.append((key, 0, since))
                stats["updates"] += 1

            # DRAINS
            draining = []
            debits = [0] * vox.BANKS
            blocked = False
            for entry in file_entries:
                if len(draining) == DRAIN_PORTS:
                    stats["drain_port_limited"] += not held
                    break
                if credits[entry[1]] > debits[entry[1]]:
                    debits[entry[1]] += 1
                    draining.append(entry)
                else:
                    blocked = True
            if blocked and not held:
                stats["credit_blocked"] += 1
            drained = {id(entry) for entry in draining}

            # CREDITS AND ROUTER
            for bank in range(vox.BANKS):
                credits[bank] -= debits[bank]
            for bank in returns:
                credits[bank] += 1
            returns = pops
            router = [[(entry[1], entry[0], entry[2]) for entry in draining], router[0]]

            # MERGE FROM L5
            allocations = []
            if not stall and lanes[-1] is not None:
                keys, since = lanes[-1]
                keys = [key for key in keys if key is not None]
                if len(keys) == 2 and keys[0] == keys[1]:
                    keys = keys[:1]
                    stats["lane_merges"] += 1
                live = {entry[0] for entry in file_entries if id(entry) not in drained}
                for key in keys:
                    if key in live:
                        stats["file_merges"] += 1
                    else:
                        allocations.append([key, vox.bank_of(vox.slot_of(key)), since])
            if len(file_entries) + len(allocations) > self.entries:
                raise RuntimeError(f"cycle {cycle}: update file overflow, a detection would be lost")
            file_entries = [entry for entry in file_entries if id(entry) not in drained] + allocations

            # LANES AND D0
            if stall:
                stats["stall_cycles"] += not held
            else:
                lanes = [None] + lanes[:-1]
                if skid and not held:
                    start, keys = skid[0]
                    if start and frame_count and self.frames and frame_count >= self.frames:
                        held = True
                        hold_start = cycle
                    else:
                        if start:
                            frame_count = min(vox.FRAME_COUNT_MAX, frame_count + 1)
                        skid.popleft()
                        lanes[0] = (keys, cycle)

            # SOURCE
            if source < len(beats):
                if det_ready:
                    start, keys = beats[source]
                    skid.append([start, keys])
                    source += 1
                    taken += len(keys)
                    first_take = cycle if first_take is None else first_take
                    last_take = cycle
                else:
                    stats["ready_low_cycles"] += not held
            det_ready = len(skid) < SKID_PLACES

            in_flight = sum(len(item[1]) for item in skid) + sum(len(stage[0]) for stage in lanes if stage)
            stall = self.entries - len(file_entries) < in_flight + 2
            if not held:
                stats["occupancy"] += len(file_entries)
                stats["simulated"] += 1
            cycle += 1

            # SWEEP
            idle = not any(lanes) and not file_entries and not router[0] and not router[1] \
                and not any(bank.busy() for bank in banks)
            if held and idle:
                windows.append((placed, dropped))
                placed, dropped = {}, set()
                for bank in banks:
                    bank.words = {}
                cycle += SWEEP_CYCLES
                sweep_cycles += cycle - hold_start
                frame_count = 1
                skid[0][0] = False
                held = False
            if source == len(beats) and not skid and idle:
                break

        windows.append((placed, dropped))
        measured = last_take + 1 - first_take - sweep_cycles
        return {
            "entries": self.entries,
            "rate": taken / measured,
            "taken": taken,
            "cycles": measured,
            "stats": stats,
            "windows": windows,
        }


# REPORT

def compare(result, reference):
    """Windows in which a voxel holds another word, or another voxel is dropped, than in the reference model."""
    differing = sum(1 for window, expected in zip(result["windows"], reference) if window != expected)
    return differing + abs(len(result["windows"]) - len(reference))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Sustained detection rate for each UPDATE_ENTRIES")
    parser.add_argument("--cases", default=CASES, help="folder of the flight-line files")
    parser.add_argument("--entries", type=int, nargs="*", default=list(range(16, 33)))
    parser.add_argument("-o", "--output", help="also write the table to this file")
    args = parser.parse_args(argv)

    beats, frames = load_workload(args.cases)
    reference = reference_windows(beats, frames)
    lines = [
        "entries  rate   stall  ready_low  credit_blocked  ports_full  occupancy  probe_steps  drops  latency  windows_differing",
    ]
    for entries in args.entries:
        result = Estimate(beats, frames, entries).run()
        stats = result["stats"]
        simulated = stats["simulated"]
        lines.append(
            f"{entries:7d}  {result['rate']:.3f}  {100 * stats['stall_cycles'] / simulated:4.1f}%  "
            f"{100 * stats['ready_low_cycles'] / simulated:8.1f}%  {100 * stats['credit_blocked'] / simulated:13.1f}%  "
            f"{100 * stats['drain_port_limited'] / simulated:9.1f}%  {stats['occupancy'] / simulated:9.1f}  "
            f"{stats['probe_steps']:11d}  {stats['dropped_updates']:5d}  {stats['latency']:7d}  {compare(result, reference):17d}")
    lines.append("")
    lines.append(f"{len(beats)} beats, {result['taken']} detections, {len(reference)} windows, "
                 f"{stats['updates']} bank updates at {args.entries[-1]} entries")
    lines.append("stall, ready_low, credit_blocked and ports_full are shares of the cycles between sweeps")
    text = "\n".join(lines)
    print(text)
    if args.output:
        with open(args.output, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
