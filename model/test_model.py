import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import enza_vox_model as vox  # noqa: E402

ONE = 1 << 14  # 1.0 in the 14-bit ray format
VOXEL = 1 << 8  # 1.0 in the 8-bit origin format


def packet(origin=(0, 0, 0), boresight=(0, 0, 0), col_step=(0, 0, 0), row_step=(0, 0, 0)):
    return vox.Geometry(origin, boresight, col_step, row_step).to_words()


def detection(row, col, range_bin, start=0):
    return vox.pack_slot(1, start, row, col, range_bin)


def beat(slot0, slot1=0):
    return vox.pack_beat(slot0, slot1)


def start_beat(slot1=0):
    # Frame start with an empty slot 0
    return beat(vox.pack_slot(0, 1, 0, 0, 0), slot1)


def voxel_at(x, y, z):
    """Packet with a zero ray, so every detection lands in voxel (x, y, z)."""
    return packet(origin=(x * VOXEL, y * VOXEL, z * VOXEL))


def send(model, words):
    for word in words:
        model.geometry_word(word)


def hits(model, count, slot=None):
    """Feed count detections in full beats, both lanes on the same pixel."""
    slot = detection(0, 0, 0) if slot is None else slot
    for _ in range(count // 2):
        model.beat(beat(slot, slot))
    if count % 2:
        model.beat(beat(slot))


class PacketTest(unittest.TestCase):
    def test_bits_above_used_are_ignored(self):
        # 0xAB000A00: bits 23:0 = 0x000A00 = +10.0 voxels
        # 0x7FFFFFFF: bits 19:0 = 0xFFFFF = -1 LSB
        # 0x00080000: bits 19:0 = 0x80000 = -524288, the most negative step
        words = [0xAB000A00, 0x00FFFFFF, 0xFF800000,
                 0x7FFFFFFF, 0x00004000, 0xFFF00000,
                 0x00080000, 0x0007FFFF, 0,
                 0, 0, 0x12300001]
        geometry = vox.Geometry.from_words(words)
        self.assertEqual(geometry.origin, (2560, -1, -8388608))
        self.assertEqual(geometry.boresight, (-1, 16384, 0))
        self.assertEqual(geometry.col_step, (-524288, 524287, 0))
        self.assertEqual(geometry.row_step, (0, 0, 1))

    def test_ray_sum(self):
        # x: 100 + 5 * 7 + 3 * (-11) = 102
        # y: -50 + 5 * (-2) + 3 * 4 = -48
        geometry = vox.Geometry((0, 0, 0), (100, -50, 0), (7, -2, 0), (-11, 4, 1))
        self.assertEqual(vox.ray(geometry, 3, 5), (102, -48, 3))


class ProjectionTest(unittest.TestCase):
    def test_floor_with_negative_ray(self):
        # Ray x = -1 LSB, range 1: product -1, floor(-1 / 64) = -1.
        # Origin 10.0 = 2560, so position 2559 and voxel 9 (truncation would give 10).
        geometry = vox.Geometry((2560, 0, 0), (-1, 0, 0), (0, 0, 0), (0, 0, 0))
        self.assertEqual(vox.project(geometry, 0, 0, 1)[0], 9)
        self.assertEqual(vox.project(geometry, 0, 0, 0)[0], 10)

    def test_floor_with_row_and_column(self):
        # Ray x = 100 + 40 * (-3) = -20, range 100: product -2000, -2000 / 64 = -31.25 -> -32.
        # Origin 543: position 511, voxel 1 (truncation to -31 gives 512, voxel 2).
        geometry = vox.Geometry((543, 0, 0), (100, 0, 0), (-3, 0, 0), (0, 0, 0))
        self.assertEqual(vox.project(geometry, 0, 40, 100)[0], 1)

    def test_negative_position_floors_below_zero(self):
        # Origin 0, ray -1, range 1: position -1 (8 fractional bits), voxel floor(-1 / 256) = -1
        geometry = vox.Geometry((0, 0, 0), (-1, -1, -1), (0, 0, 0), (0, 0, 0))
        self.assertEqual(vox.project(geometry, 0, 0, 1), (-1, -1, -1))
        self.assertFalse(vox.in_grid(-1, 0, 0))

    def test_exact_product(self):
        # Largest ray: boresight and both steps at 2**19 - 1, column 127, row 31, so
        # 159 * 524287 = 83361633. Times range 16383 = 1365713633439, floor / 64 = 21339275522,
        # floor / 256 = 83356545. Nothing wraps.
        big = (1 << 19) - 1
        geometry = vox.Geometry((0, 0, 0), (big, 0, 0), (big, 0, 0), (big, 0, 0))
        self.assertEqual(vox.ray(geometry, 31, 127)[0], 83361633)
        self.assertEqual(vox.project(geometry, 31, 127, 16383)[0], 83356545)

    def test_grid_edges(self):
        self.assertTrue(vox.in_grid(0, 0, 0))
        self.assertTrue(vox.in_grid(511, 511, 63))
        for point in [(-1, 0, 0), (512, 0, 0), (0, -1, 0), (0, 512, 0), (0, 0, -1), (0, 0, 64)]:
            self.assertFalse(vox.in_grid(*point), point)

    def test_out_of_grid_each_axis_both_signs(self):
        # Origin at voxel 3 (low side) or 508 / 60 (high side), ray +-1.0 along one axis:
        # range r moves r voxels. Ranges 0..5 put 4 detections in the grid and 2 outside.
        cases = [
            (0, -1, 3), (0, 1, 508),
            (1, -1, 3), (1, 1, 508),
            (2, -1, 3), (2, 1, 60),
        ]
        for axis, sign, start in cases:
            origin = [100 * VOXEL, 100 * VOXEL, 30 * VOXEL]
            origin[axis] = start * VOXEL
            boresight = [0, 0, 0]
            boresight[axis] = sign * ONE
            model = vox.EnzaVoxModel()
            model.write_register(vox.FRAMES, 0)
            send(model, packet(origin=origin, boresight=boresight))
            model.beat(beat(detection(0, 0, 0, start=1), detection(0, 0, 1)))
            model.beat(beat(detection(0, 0, 2), detection(0, 0, 3)))
            model.beat(beat(detection(0, 0, 4), detection(0, 0, 5)))
            words = model.write_register(vox.CONTROL, 1)
            self.assertEqual(model.grid_drops, 2, (axis, sign))
            self.assertEqual(len(words), 4, (axis, sign))
            coordinates = sorted(vox.key_fields(vox.unpack_voxel(word)[2])[axis] for word in words)
            expected = [start + sign * step for step in range(4)]
            self.assertEqual(coordinates, sorted(expected), (axis, sign))


class KeyTest(unittest.TestCase):
    def test_fold_and_bank(self):
        # x = 421 = 1_1010_0101, y = 243 = 0_1111_0011, z = 44 = 10_1100
        # key = 101100 011110011 110100101 = 0xB1E7A5
        # slot = 0x7A5 ^ 0xB1E = 0xCBB, bank 6, home 0xBB = 187
        key = vox.voxel_key(421, 243, 44)
        self.assertEqual(key, 0xB1E7A5)
        slot = vox.slot_of(key)
        self.assertEqual(slot, 0xCBB)
        self.assertEqual(vox.bank_of(slot), 6)
        self.assertEqual(vox.home_of(slot), 187)

    def test_voxel_word_through_the_block(self):
        model = vox.EnzaVoxModel()
        send(model, voxel_at(421, 243, 44))
        model.beat(beat(detection(0, 0, 0, start=1), detection(0, 0, 0)))
        model.beat(beat(detection(0, 0, 0)))
        words = model.write_register(vox.CONTROL, 1)
        # window 0, count 3, key 0xB1E7A5: (3 << 24) | 0xB1E7A5
        self.assertEqual(words, [0x03B1E7A5])
        self.assertEqual(model.table.entries(), [])


class ProbeTest(unittest.TestCase):
    def setUp(self):
        self.model = vox.EnzaVoxModel()
        self.model.write_register(vox.FRAMES, 0)

    def frame_at(self, x, y, z, count):
        send(self.model, voxel_at(x, y, z))
        self.model.beat(start_beat())
        hits(self.model, count)

    def test_neighbours_sharing_a_tag(self):
        # A = (1, 8, 0): key 0x001001, tag 1, slot 1 ^ 1 = 0, takes word 0 of bank 0.
        # V = (0, 0, 0): key 0, tag 0, slot 0, finds A and moves to word 1 as {tag 0, offset 1}.
        # X = (1, 0, 0): key 1, tag 0, slot 1. Word 1 has tag 0 but offset 1, so it is not X's.
        # X moves to word 2 with offset 1. Sweep order is slot 0, 1, 2.
        self.frame_at(1, 8, 0, 1)
        self.frame_at(0, 0, 0, 2)
        self.frame_at(1, 0, 0, 3)
        self.assertEqual(self.model.table.entries(), [(0, 0x001001, 1, 0), (1, 0x000000, 2, 1), (2, 0x000001, 3, 1)])
        words = self.model.write_register(vox.CONTROL, 1)
        self.assertEqual(words, [(1 << 24) | 0x001001, (2 << 24) | 0x000000, (3 << 24) | 0x000001])
        self.assertEqual(self.model.probe_drops, 0)

    def test_exhaustion_after_four_words(self):
        # Keys t * 0x1001 for t = 0..4 all fold to slot 0 (voxel (t, 8t, 0)).
        # The fifth finds words 0..3 taken and its three hits are dropped.
        for t in range(4):
            self.frame_at(t, 8 * t, 0, 1)
        self.frame_at(4, 32, 0, 3)
        self.assertEqual(self.model.probe_drops, 3)
        words = self.model.write_register(vox.CONTROL, 1)
        self.assertEqual(words, [(1 << 24) | 0x000000, (1 << 24) | 0x001001,
                                 (1 << 24) | 0x002002, (1 << 24) | 0x003003])
        self.assertEqual(self.model.read_register(vox.PROBE_DROPS), 3)

    def test_probe_wraps_within_the_bank(self):
        # (511, 0, 0): key 0x0001FF, slot 0x1FF, home 511 of bank 0.
        # (510, 8, 0): key 0x0011FE, tag 1, slot 0x1FE ^ 1 = 0x1FF, probes to word 0 of bank 0.
        self.frame_at(511, 0, 0, 1)
        self.frame_at(510, 8, 0, 2)
        words = self.model.write_register(vox.CONTROL, 1)
        self.assertEqual(words, [(2 << 24) | 0x0011FE, (1 << 24) | 0x0001FF])

    def test_saturation(self):
        # 1,030 hits in one window: count 1023 = 0x3FF
        self.frame_at(7, 9, 11, 1030)
        words = self.model.write_register(vox.CONTROL, 1)
        key = (11 << 18) | (9 << 9) | 7
        self.assertEqual(words, [(0x3FF << 24) | key])
        self.assertEqual(self.model.probe_drops, 0)


class WindowTest(unittest.TestCase):
    def test_frames_and_forced_sweeps(self):
        model = vox.EnzaVoxModel()
        model.write_register(vox.FRAMES, 2)
        key = (2 << 18) | (3 << 9) | 4
        packet_words = voxel_at(4, 3, 2)
        hit = detection(0, 0, 0)

        # Beats ahead of the first frame start are discarded
        send(model, packet_words)
        model.beat(beat(hit, hit))
        self.assertEqual(model.table.entries(), [])
        self.assertEqual(model.frame_count, 0)

        # Frames 1 and 2 of window 0, one hit each
        model.beat(beat(detection(0, 0, 0, start=1)))
        self.assertEqual(model.frame_count, 1)
        send(model, packet_words)
        model.beat(beat(detection(0, 0, 0, start=1)))
        self.assertEqual(model.frame_count, 2)

        # Third start completes window 0 before its own two hits count
        send(model, packet_words)
        words = model.beat(beat(detection(0, 0, 0, start=1), hit))
        self.assertEqual(words, [(2 << 24) | key])
        self.assertEqual(model.window, 1)
        self.assertEqual(model.frame_count, 1)

        # Forced sweep ends window 1 (two hits) and clears FRAME_COUNT
        words = model.write_register(vox.CONTROL, 1)
        self.assertEqual(words, [(1 << 34) | (2 << 24) | key])
        self.assertEqual(model.window, 2)
        self.assertEqual(model.frame_count, 0)

        # A hit before the next start counts in window 2; that start opens frame 1
        model.beat(beat(hit))
        send(model, packet_words)
        words = model.beat(beat(detection(0, 0, 0, start=1)))
        self.assertEqual(words, [])
        self.assertEqual(model.frame_count, 1)
        send(model, packet_words)
        model.beat(start_beat())
        self.assertEqual(model.frame_count, 2)
        send(model, packet_words)
        words = model.beat(start_beat())
        self.assertEqual(words, [(2 << 34) | (2 << 24) | key])
        self.assertEqual(model.read_register(vox.WINDOW), 3)
        self.assertEqual(model.voxels, [(2 << 24) | key, (1 << 34) | (2 << 24) | key,
                                        (2 << 34) | (2 << 24) | key])

    def test_frames_zero_never_sweeps(self):
        model = vox.EnzaVoxModel()
        model.write_register(vox.FRAMES, 0)
        for _ in range(10):
            send(model, voxel_at(1, 1, 1))
            self.assertEqual(model.beat(start_beat(detection(0, 0, 0))), [])
        self.assertEqual(model.frame_count, 10)
        self.assertEqual(model.window, 0)

    def test_frames_written_below_frame_count(self):
        model = vox.EnzaVoxModel()
        for _ in range(3):
            send(model, voxel_at(1, 1, 1))
            model.beat(start_beat(detection(0, 0, 0)))
        self.assertEqual(model.frame_count, 3)
        model.write_register(vox.FRAMES, 2)
        send(model, voxel_at(1, 1, 1))
        words = model.beat(start_beat(detection(0, 0, 0)))
        # Three hits in window 0 on (1, 1, 1): key 0x040201
        self.assertEqual(words, [(3 << 24) | 0x040201])
        self.assertEqual(model.frame_count, 1)

    def test_threshold_by_layer(self):
        model = vox.EnzaVoxModel()
        model.write_register(vox.THRESHOLD_BASE + 5, 3)
        model.write_register(vox.THRESHOLD_BASE + 6, 0x7FF)  # bits above 9 ignored: 1023
        for (x, y, z), count in [((5, 0, 5), 2), ((9, 0, 5), 3), ((6, 0, 6), 1022), ((7, 0, 7), 1)]:
            send(model, voxel_at(x, y, z))
            model.beat(start_beat())
            hits(model, count)
        words = model.write_register(vox.CONTROL, 1)
        keys = [vox.unpack_voxel(word)[2] for word in words]
        # (5, 0, 5) has 2 < 3 and (6, 0, 6) has 1022 < 1023: only (9, 0, 5) and (7, 0, 7) pass
        self.assertEqual(sorted(keys), sorted([(5 << 18) | 9, (7 << 18) | 7]))
        self.assertEqual(model.read_register(vox.THRESHOLD_BASE + 6), 1023)


class GeometryTest(unittest.TestCase):
    def test_second_packet_waits_for_the_swap(self):
        model = vox.EnzaVoxModel()
        model.write_register(vox.FRAMES, 0)
        send(model, voxel_at(1, 0, 0))
        send(model, voxel_at(2, 0, 0))
        self.assertEqual(model.read_register(vox.STATUS), 0b110)
        model.beat(start_beat(detection(0, 0, 0)))
        model.beat(start_beat(detection(0, 0, 0)))
        self.assertEqual(model.read_register(vox.STATUS), 0b100)
        keys = [key for _, key, _, _ in model.table.entries()]
        self.assertEqual(sorted(keys), [1, 2])

    def test_frame_start_without_packet(self):
        model = vox.EnzaVoxModel()
        with self.assertRaises(vox.ModelError):
            model.beat(start_beat())

    def test_register_reset_values(self):
        model = vox.EnzaVoxModel()
        expected = {vox.ID: 0x564F5801, vox.CONTROL: 0, vox.STATUS: 0, vox.FRAMES: 4,
                    vox.FRAME_COUNT: 0, vox.WINDOW: 0, vox.GRID_DROPS: 0, vox.PROBE_DROPS: 0,
                    0x40: 1, 0x7F: 1, 0x08: 0, 0x80: 0}
        for address, value in expected.items():
            self.assertEqual(model.read_register(address), value, hex(address))


class CommandLineTest(unittest.TestCase):
    def test_files_in_and_out(self):
        with tempfile.TemporaryDirectory() as folder:
            geo = os.path.join(folder, "geo.hex")
            det = os.path.join(folder, "det.hex")
            cfg = os.path.join(folder, "cfg.hex")
            out = os.path.join(folder, "out.hex")
            vox.write_hex(geo, voxel_at(421, 243, 44), 8)
            vox.write_hex(det, [beat(detection(0, 0, 0, start=1), detection(0, 0, 0))], 14)
            vox.write_hex(cfg, [(0x03 << 32) | 0], 10)
            script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "enza_vox_model.py")
            subprocess.run([sys.executable, script, "--geo", geo, "--det", det, "--cfg", cfg,
                            "--force-sweep", "-o", out], check=True)
            self.assertEqual(vox.read_hex(out), [(2 << 24) | 0xB1E7A5])

    def test_count_line_is_checked(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "bad.hex")
            with open(path, "w") as handle:
                handle.write("// three claimed, two given\n03\n01\n02\n")
            with self.assertRaises(ValueError):
                vox.read_hex(path)


if __name__ == "__main__":
    unittest.main()
