import sys
from pathlib import Path

folder = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(".")
log = folder / (sys.argv[2] if len(sys.argv) > 2 else "sim.log")
check_returns = len(sys.argv) > 3 and sys.argv[3] == "returns"
rate_limit = float(sys.argv[4]) if len(sys.argv) > 4 else None

NAMES = ["x", "y", "z", "seed0", "seed1", "seed2", "seed3", "seed4", "l_bra", "l_ket", "buffer", "address", "slot",
         "first", "last", "contract"]

expected = [[int(field, 16) for field in line.split()] for line in (folder / "records.txt").read_text().splitlines()]
observed = []
record_cycles = []
words = []
returns = []
finished = False
status = None
for line in log.read_text().splitlines():
    fields = line.split()
    if not fields:
        continue
    if fields[0] == "RESET":
        observed = []
        record_cycles = []
        returns = []
        words = []
    elif fields[0] == "RECORD":
        # unknown bits, which a four-state simulator shows in fields that a marker leaves free, read as ones
        seeds = int(fields[5].replace("x", "f"), 16)
        values = [int(field.replace("x", "f"), 16) for field in fields[2:5]]
        values += [(seeds >> (32 * n)) & 0xFFFFFFFF for n in range(5)]
        values += [-1 if "x" in value else int(value) for value in fields[6:14]]
        observed.append(values)
        record_cycles.append(int(fields[1]))
    elif fields[0] == "HERMITE":
        if fields[2] == "1":
            words = []
        words.append(int(fields[4], 16))
        if fields[3] == "1":
            returns.append(words)
    elif fields[0] == "DONE":
        finished = True
        status = int(fields[3], 16)

passed = 0
failed = 0
for number, want in enumerate(expected):
    if number >= len(observed):
        print("record %d missing" % number)
        failed += 1
        continue
    got = observed[number]
    contract = want[15]
    l_total = want[16]
    checked = range(16) if contract else [8, 10, 12, 13, 14, 15]
    bad = ["%s %x, expected %x" % (NAMES[index], got[index], want[index]) for index in checked
           if not (3 <= index <= 7 and index - 3 > l_total) and got[index] != want[index]]
    if bad:
        failed += 1
        print("record %d: %s" % (number, "; ".join(bad)))
    else:
        passed += 1
if len(observed) > len(expected):
    print("%d records more than expected" % (len(observed) - len(expected)))
    failed += 1

if check_returns:
    expected_returns = [[int(field, 16) for field in line.split()] for line in (folder / "returns.txt").read_text().splitlines()]
    for number, want in enumerate(expected_returns):
        if number >= len(returns):
            print("return %d missing" % number)
            failed += 1
        elif returns[number] != want:
            wrong = [index for index in range(max(len(want), len(returns[number])))
                     if index >= len(want) or index >= len(returns[number]) or want[index] != returns[number][index]]
            print("return %d differs in words %s" % (number, wrong[:8]))
            failed += 1
        else:
            passed += 1
    if len(returns) > len(expected_returns):
        print("%d returns more than expected" % (len(returns) - len(expected_returns)))
        failed += 1

# cycles per quartet of each L = 4 class, from its first record to its last
if rate_limit is not None:
    stamps = {}
    for want, cycle in zip(expected, record_cycles):
        if want[15] and want[16] == 4:
            stamps.setdefault((want[8], want[9]), []).append(cycle)
    if not stamps:
        print("no L = 4 quartets to time")
        failed += 1
    for l_bra, l_ket in sorted(stamps):
        times = stamps[(l_bra, l_ket)]
        rate = (times[-1] - times[0]) / max(len(times) - 1, 1)
        print("class (%d,%d) cycles per quartet %.2f over %d quartets" % (l_bra, l_ket, rate, len(times)))
        if rate > rate_limit:
            print("class (%d,%d) slower than %g cycles per quartet" % (l_bra, l_ket, rate_limit))
            failed += 1
        else:
            passed += 1

if not finished:
    print("simulation did not finish")
    failed += 1
else:
    counter = int((folder / "counter.txt").read_text(), 16) & 0xFFFFFF
    if status >> 8 != counter or status & 0xFF != 0x06:
        print("final status %08x, expected %06x06" % (status, counter))
        failed += 1
    else:
        passed += 1
print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
