import unittest

import vrx_model as model


class HashTest(unittest.TestCase):
    # group 239.1.2.3, UDP port 5000: key bytes 88 13 03 02 01 EF
    group = 0xEF010203
    port = 0x1388

    def test_hash0(self):
        self.assertEqual(model.hash0(self.group, self.port), 0x74)

    def test_hash1(self):
        self.assertEqual(model.hash1(self.group, self.port), 0xBE)

    def test_hash2(self):
        self.assertEqual(model.hash2(self.group, self.port), 0xDB)

    def test_specification_example(self):
        # the interface specification's example: 239.1.2.3, port 5004
        self.assertEqual(model.buckets(0xEF010203, 5004), (0x70, 0xB6, 0xFB))

    def test_rotate(self):
        self.assertEqual(model.rotl8(0xEF, 6), 0xFB)
        self.assertEqual(model.rotl8(0x02, 7), 0x01)
        self.assertEqual(model.rotl8(0x88, 9), 0x11)


class RepackTest(unittest.TestCase):
    def test_one_group(self):
        # V = 0x123456789A: Cb 0x048, Y'0 0x345, Cr 0x19E, Y'1 0x09A; W = 0x2699ED1448
        self.assertEqual(model.repack_group(bytes([0x12, 0x34, 0x56, 0x78, 0x9A])),
                         bytes([0x48, 0x14, 0xED, 0x99, 0x26]))

    def test_specification_example(self):
        self.assertEqual(model.repack_group(bytes([0x01, 0x23, 0x45, 0x67, 0x89])),
                         bytes([0x04, 0xD0, 0x98, 0x55, 0xE2]))

    def test_whole_groups_only(self):
        with self.assertRaises(ValueError):
            model.repack(bytes(7))


class BurstTest(unittest.TestCase):
    def test_split_at_4k(self):
        bursts = model.split_bursts(0x0FF0, 100)
        self.assertEqual([burst.key() for burst in bursts], [
            (0x0FE0, 0, 0xFFFF0000, 0xFFFF0000),
            (0x1000, 2, 0xFFFFFFFF, 0x000FFFFF),
        ])

    def test_split_after_16_beats(self):
        bursts = model.split_bursts(0x2004, 600)
        self.assertEqual([burst.key() for burst in bursts], [
            (0x2000, 15, 0xFFFFFFF0, 0xFFFFFFFF),
            (0x2200, 2, 0xFFFFFFFF, 0x0FFFFFFF),
        ])

    def test_specification_example(self):
        # 1,200 bytes, base 0x80000000, tile offset 0x1000, stride 9,600, row 10, offset 480
        address = 0x80000000 + 0x1000 + 10 * 9600 + (480 // 2) * 5
        self.assertEqual(address, 0x80018BB0)
        bursts = model.split_bursts(address, 1200)
        self.assertEqual([(burst.address, burst.length) for burst in bursts],
                         [(0x80018BA0, 15), (0x80018DA0, 15), (0x80018FA0, 2), (0x80019000, 2)])
        self.assertEqual(bursts[0].strobes[0], 0xFFFF0000)
        self.assertEqual(sum(bin(strobe).count("1") for strobe in bursts[0].strobes), 496)

    def test_wrap_at_top_of_memory(self):
        bursts = model.split_bursts(0xFFFFFFF0, 40)
        self.assertEqual([burst.key() for burst in bursts], [
            (0xFFFFFFE0, 0, 0xFFFF0000, 0xFFFF0000),
            (0x00000000, 0, 0x00FFFFFF, 0x00FFFFFF),
        ])


class FrameTest(unittest.TestCase):
    def test_verdicts(self):
        spec = model.FrameSpec(0xEF000001, 5000, 7, [(10, 0, 0)], payloads=[bytes(10)])
        self.assertEqual(len(spec.build()), 72)
        self.assertEqual(model.parse(spec.build(), False).verdict, "ok")
        self.assertEqual(model.parse(spec.build(), True).verdict, "error")
        spec.ip_total_adjust = 1
        self.assertEqual(model.parse(spec.build(), False).verdict, "length")
        spec.ip_total_adjust = 0
        spec.rtp_byte0 = 0xA0
        self.assertEqual(model.parse(spec.build(), False).verdict, "format")
        self.assertEqual(model.parse(spec.build(), True).verdict, "format")

    def test_cut_inside_row_headers(self):
        spec = model.FrameSpec(0xEF000001, 5000, 7, [(10, 0, 0), (10, 0, 4), (10, 0, 8)], payloads=[bytes(10)] * 3)
        spec.cut_to = 65
        self.assertEqual(model.parse(spec.build(), False).verdict, "length")
        self.assertEqual(model.parse(spec.build(), True).verdict, "error")

    def test_clipped_row_address(self):
        block = model.Block()
        geometry = model.Geometry(0x1000, 0x9000, 0x10, 0x100, 8, 2)
        block.geometry_command(3, *geometry.words())
        block.table_write(model.hash1(0xEF000001, 5000), model.table_entry(0xEF000001, 5000, 3))
        spec = model.FrameSpec(0xEF000001, 5000, 7, [(20, 1, 4)], payloads=[bytes(range(20))], marker=True)
        outcome = block.frame(0, spec.build(), False)
        self.assertEqual(outcome.verdict, "accepted")
        # offset 4 of width 8 leaves 4 pixels, two groups, at 0x1000 + 0x10 + 0x100 + 10
        self.assertEqual([(write.address, len(write.data)) for write in outcome.writes], [(0x111A, 10)])
        self.assertEqual(block.contexts[3].state()["current"], 1)


if __name__ == "__main__":
    unittest.main()
