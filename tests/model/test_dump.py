import contextlib
import io
import os
import random
import tempfile
import unittest

from model import dump, engine, host, packets


def captured(argv):
    output = io.StringIO()
    with contextlib.redirect_stdout(output):
        dump.main(argv)
    return output.getvalue().splitlines()


class Dump(unittest.TestCase):
    def test_quartet(self):
        lines = captured(["quartet", "--seed", "3", "--bra", "2", "2", "--ket", "0", "0"])
        self.assertTrue(any(line.startswith("boys table g ") for line in lines))
        self.assertEqual(len([line for line in lines if line.startswith("R[")]), 35)
        self.assertEqual(len([line for line in lines if line.startswith("bank[")]), 18)

    def test_far_quartet(self):
        lines = captured(["quartet", "--seed", "3", "--bra", "0", "0", "--ket", "0", "0", "--far"])
        self.assertIn("boys asymptotic", lines)

    def test_pair_from_stream(self):
        generator = random.Random(4)
        kets = [host.random_ket(generator, 1, 0).ket() for _ in range(2)]
        pair = host.random_bra(generator, 1, 1, 77).pair()
        beats = packets.boys_table_packet(host.boys_table()) + packets.ket_batch_packet(kets) + packets.bra_pair_packet(pair)
        expected = engine.run(beats).pairs[0].beats
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "stream.hex")
            packets.write_hex(path, packets.stream_lines(beats))
            lines = captured(["pair", "--stream", path, "--pair-id", "77", "--products"])
            with self.assertRaises(SystemExit):
                captured(["pair", "--stream", path, "--pair-id", "78"])
        printed = [line.split("beat ")[1].split()[0] for line in lines if " beat " in line]
        self.assertEqual(printed, ["%032x" % beat.data for beat in expected])
        self.assertEqual(len([line for line in lines if line[:1].isdigit() and len(line.split()) == 11]), 2 * 4 * 10)


if __name__ == "__main__":
    unittest.main()
