#!/usr/bin/env python3
"""Bit-exact reference model of Enza-VOX as the interface specification defines it.

The model takes geometry words, detection beats and register accesses in the
order the caller gives them and returns the voxel words that the block emits.
It counts one detection at a time in arrival order, lane 0 before lane 1
within a beat, and every geometry packet is applied at the frame-start beat
that follows it.

The block is free to resolve voxels that compete for the same words in
another order (Enza-VOX interface, section Counting), for example when a
younger request in the bank pipeline takes the word that a probing request
was about to try. The model is therefore exact
in voxels, counts and PROBE_DROPS only where no voxel is dropped for probing,
in the model or in the block. Where voxels compete for words without a drop,
the block can still place them in other words of the same run, which changes
their order within a sweep but not the set of (key, count) pairs.

Library use::

    model = EnzaVoxModel()
    model.write_register(FRAMES, 4)
    for word in packet:
        model.geometry_word(word)
    model.beat(data)
    model.write_register(CONTROL, 1)
    model.voxels                    # every voxel word emitted so far

Command line use::

    enza_vox_model.py --geo G.hex --det D.hex [--cfg C.hex] [--force-sweep] [-o out.hex]

The hex files have the layout of the files under tests/cases: ``//``
comments, then a count line, then that many entries.
"""

import argparse
import sys

# GRID AND TABLE
GRID_X = 512
GRID_Y = 512
GRID_Z = 64
BANKS = 8
BANK_WORDS = 512
SLOTS = BANKS * BANK_WORDS
PROBE_LIMIT = 4
COUNT_MAX = 1023
FRAME_COUNT_MAX = 0xFFFF
COUNTER_MASK = 0xFFFFFFFF

# REGISTERS
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
FRAMES = 0x03
FRAME_COUNT = 0x04
WINDOW = 0x05
GRID_DROPS = 0x06
PROBE_DROPS = 0x07
THRESHOLD_BASE = 0x40
ID_VALUE = 0x564F5801
FRAMES_RESET = 4
THRESHOLD_RESET = 1

PACKET_WORDS = 12


class ModelError(Exception):
    """Input that the block would wait on forever in this sequential form."""


# FIELD HELPERS

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def voxel_key(x, y, z):
    return (z << 18) | (y << 9) | x


def key_fields(key):
    return key & 0x1FF, (key >> 9) & 0x1FF, (key >> 18) & 0x3F


def slot_of(key):
    return (key & 0xFFF) ^ (key >> 12)


def bank_of(slot):
    return slot >> 9


def home_of(slot):
    return slot & 0x1FF


def pack_voxel(window, count, key):
    return ((window & 0x3FFFFFFF) << 34) | ((count & 0x3FF) << 24) | (key & 0xFFFFFF)


def unpack_voxel(word):
    return (word >> 34) & 0x3FFFFFFF, (word >> 24) & 0x3FF, word & 0xFFFFFF


def pack_slot(valid, start, row, col, range_bin):
    return ((valid & 1) << 27) | ((start & 1) << 26) | ((row & 0x1F) << 21) | ((col & 0x7F) << 14) | (range_bin & 0x3FFF)


def unpack_slot(bits):
    return (bits >> 27) & 1, (bits >> 26) & 1, (bits >> 21) & 0x1F, (bits >> 14) & 0x7F, bits & 0x3FFF


def pack_beat(slot0, slot1):
    return (slot1 << 28) | slot0


def unpack_beat(data):
    return data & 0xFFFFFFF, (data >> 28) & 0xFFFFFFF


# GEOMETRY AND PROJECTION

class Geometry:
    """One committed frame set, all fields as signed integers."""

    def __init__(self, origin, boresight, col_step, row_step):
        self.origin = tuple(origin)
        self.boresight = tuple(boresight)
        self.col_step = tuple(col_step)
        self.row_step = tuple(row_step)

    @classmethod
    def from_words(cls, words):
        if len(words) != PACKET_WORDS:
            raise ValueError("a geometry packet has twelve words")
        origin = [signed(word, 24) for word in words[0:3]]
        boresight = [signed(word, 20) for word in words[3:6]]
        col_step = [signed(word, 20) for word in words[6:9]]
        row_step = [signed(word, 20) for word in words[9:12]]
        return cls(origin, boresight, col_step, row_step)

    def to_words(self):
        fields = list(self.origin) + list(self.boresight) + list(self.col_step) + list(self.row_step)
        return [value & 0xFFFFFFFF for value in fields]


def ray(geometry, row, col):
    return tuple(geometry.boresight[axis] + col * geometry.col_step[axis] + row * geometry.row_step[axis]
                 for axis in range(3))


def project(geometry, row, col, range_bin):
    """Voxel coordinates (x, y, z) of one detection, possibly outside the grid."""
    voxel = []
    for axis, component in enumerate(ray(geometry, row, col)):
        # Python's >> floors toward negative infinity, like the arithmetic shift
        position = geometry.origin[axis] + ((range_bin * component) >> 6)
        voxel.append(position >> 8)
    return tuple(voxel)


def in_grid(x, y, z):
    return 0 <= x < GRID_X and 0 <= y < GRID_Y and 0 <= z < GRID_Z


# HASH TABLE

class Table:
    """Eight banks of SRAM words {valid, tag[11:0], offset[1:0], count[9:0]}."""

    def __init__(self):
        self.words = [[0] * BANK_WORDS for _ in range(BANKS)]

    def update(self, key, delta):
        """Add delta hits to key; return the slot used, or None when dropped."""
        slot = slot_of(key)
        bank = bank_of(slot)
        home = home_of(slot)
        tag = key >> 12
        for offset in range(PROBE_LIMIT):
            address = (home + offset) % BANK_WORDS
            word = self.words[bank][address]
            valid = word >> 24
            stored_tag = (word >> 12) & 0xFFF
            stored_offset = (word >> 10) & 0x3
            count = word & 0x3FF
            if not valid:
                self.words[bank][address] = (1 << 24) | (tag << 12) | (offset << 10) | min(COUNT_MAX, delta)
                return (bank << 9) | address
            if stored_tag == tag and stored_offset == offset:
                self.words[bank][address] = (word & ~0x3FF) | min(COUNT_MAX, count + delta)
                return (bank << 9) | address
        return None

    def entries(self):
        """(slot, key, count, offset) of every valid word in ascending slot order."""
        result = []
        for bank in range(BANKS):
            for address in range(BANK_WORDS):
                word = self.words[bank][address]
                if not word >> 24:
                    continue
                tag = (word >> 12) & 0xFFF
                offset = (word >> 10) & 0x3
                home = (address - offset) % BANK_WORDS
                key = (tag << 12) | (((bank << 9) | home) ^ tag)
                result.append(((bank << 9) | address, key, word & 0x3FF, offset))
        return result

    def clear(self):
        for bank in range(BANKS):
            self.words[bank] = [0] * BANK_WORDS


# BLOCK

class EnzaVoxModel:
    def __init__(self):
        self.reset()

    def reset(self):
        """Core reset: registers, counters, geometry and table to their reset state."""
        self.frames = FRAMES_RESET
        self.thresholds = [THRESHOLD_RESET] * GRID_Z
        self.frame_count = 0
        self.window = 0
        self.grid_drops = 0
        self.probe_drops = 0
        self.table = Table()
        self.pending_geometry = []
        self.shadow_words = []
        self.shadow = None
        self.active = None
        self.geometry_valid = False
        self.started = False
        self.voxels = []
        self.window_sizes = []

    # Registers

    def write_register(self, address, data):
        """Apply one register write; return the voxel words of a forced sweep."""
        address &= 0xFF
        data &= 0xFFFFFFFF
        if address == CONTROL:
            if data & 1:
                return self.force_sweep()
        elif address == FRAMES:
            self.frames = data & 0xFFFF
        elif THRESHOLD_BASE <= address < THRESHOLD_BASE + GRID_Z:
            self.thresholds[address - THRESHOLD_BASE] = data & 0x3FF
        return []

    def read_register(self, address):
        address &= 0xFF
        if address == ID:
            return ID_VALUE
        if address == STATUS:
            return (int(self.shadow is not None) << 1) | (int(self.geometry_valid) << 2)
        if address == FRAMES:
            return self.frames
        if address == FRAME_COUNT:
            return self.frame_count
        if address == WINDOW:
            return self.window
        if address == GRID_DROPS:
            return self.grid_drops
        if address == PROBE_DROPS:
            return self.probe_drops
        if THRESHOLD_BASE <= address < THRESHOLD_BASE + GRID_Z:
            return self.thresholds[address - THRESHOLD_BASE]
        return 0

    # Geometry

    def geometry_word(self, word):
        """Queue one geometry word. A committed shadow holds later words back."""
        self.pending_geometry.append(word & 0xFFFFFFFF)
        self._load_geometry()

    def _load_geometry(self):
        while self.pending_geometry and self.shadow is None:
            self.shadow_words.append(self.pending_geometry.pop(0))
            if len(self.shadow_words) == PACKET_WORDS:
                self.shadow = Geometry.from_words(self.shadow_words)
                self.shadow_words = []
                self.geometry_valid = True

    # Detections

    def beat(self, data):
        """Take one 56-bit beat; return the voxel words of a sweep that it completes."""
        slots = unpack_beat(data)
        start = unpack_slot(slots[0])[1]
        emitted = []
        if start:
            if self.shadow is None:
                raise ModelError("frame-start beat without a committed geometry packet")
            if self.frame_count == 0:
                self.frame_count = 1
            elif self.frames != 0 and self.frame_count >= self.frames:
                emitted = self._sweep()
                self.frame_count = 1
            else:
                self.frame_count = min(FRAME_COUNT_MAX, self.frame_count + 1)
            self.active = self.shadow
            self.shadow = None
            self._load_geometry()
            self.started = True
        if not self.started:
            return emitted
        for bits in slots:
            valid, _, row, col, range_bin = unpack_slot(bits)
            if valid:
                self._detection(row, col, range_bin)
        return emitted

    def _detection(self, row, col, range_bin):
        x, y, z = project(self.active, row, col, range_bin)
        if not in_grid(x, y, z):
            self.grid_drops = (self.grid_drops + 1) & COUNTER_MASK
            return
        if self.table.update(voxel_key(x, y, z), 1) is None:
            self.probe_drops = (self.probe_drops + 1) & COUNTER_MASK

    # Sweeps

    def force_sweep(self):
        emitted = self._sweep()
        self.frame_count = 0
        return emitted

    def _sweep(self):
        emitted = []
        for _, key, count, _ in self.table.entries():
            if count >= self.thresholds[key >> 18]:
                emitted.append(pack_voxel(self.window, count, key))
        self.table.clear()
        self.window = (self.window + 1) & 0x3FFFFFFF
        self.voxels.extend(emitted)
        self.window_sizes.append(len(emitted))
        return emitted


# HEX FILES

def read_hex(path):
    """Entries of a counted hex file: comments dropped, count line checked."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//", 1)[0].strip()
            if text:
                values.append(int(text, 16))
    if not values:
        raise ValueError(f"{path}: no count line")
    count = values[0]
    if count != len(values) - 1:
        raise ValueError(f"{path}: count line says {count}, file holds {len(values) - 1}")
    return values[1:]


def write_hex(path, values, digits, comments=()):
    with open(path, "w") as handle:
        for comment in comments:
            handle.write(f"// {comment}\n")
        handle.write(f"{len(values):0{digits}x}\n")
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def run(geometry_words, beats, register_writes=(), force_sweep=False):
    """Reset, apply the writes, queue the geometry, take every beat, and sweep if asked."""
    model = EnzaVoxModel()
    for address, data in register_writes:
        model.write_register(address, data)
    for word in geometry_words:
        model.geometry_word(word)
    for data in beats:
        model.beat(data)
    if force_sweep:
        model.write_register(CONTROL, 1)
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(description="Enza-VOX reference model")
    parser.add_argument("--geo", required=True, help="geometry words, 8 hex digits a line")
    parser.add_argument("--det", required=True, help="detection beats, 14 hex digits a line")
    parser.add_argument("--cfg", help="register writes {addr, data}, 10 hex digits a line")
    parser.add_argument("--force-sweep", action="store_true", help="write CONTROL.FORCE_SWEEP after the last beat")
    parser.add_argument("-o", "--output", help="voxel words, 16 hex digits a line (default: standard output)")
    args = parser.parse_args(argv)

    writes = []
    if args.cfg:
        writes = [(value >> 32, value & 0xFFFFFFFF) for value in read_hex(args.cfg)]
    model = run(read_hex(args.geo), read_hex(args.det), writes, args.force_sweep)

    comments = [f"windows {model.window}, voxels per window {model.window_sizes}",
                f"GRID_DROPS {model.grid_drops}, PROBE_DROPS {model.probe_drops}, FRAME_COUNT {model.frame_count}"]
    if args.output:
        write_hex(args.output, model.voxels, 16, comments)
    else:
        for comment in comments:
            print(f"// {comment}")
        print(f"{len(model.voxels):016x}")
        for word in model.voxels:
            print(f"{word:016x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
