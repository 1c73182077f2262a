import argparse
import random
import sys

from model import engine, hermite, host, packets
from model import slice as slice_model
from model.fp import f32_value, f64_value
from model.top import return_to_beats


def f32(name, bits):
    return "%-16s %08x  %.9g" % (name, bits, f32_value(bits))


def f64(name, bits):
    return "%-16s %016x  %.17g" % (name, bits, f64_value(bits))


def tuv(index):
    return "%d%d%d" % index


def generated(arguments):
    generator = random.Random(arguments.seed)
    options = {}
    if arguments.far:
        options["origin"] = (6.0, 0.0, 0.0)
    bra = host.random_bra(generator, arguments.bra[0], arguments.bra[1], arguments.seed & 0xFFFF).pair()
    kets = [host.random_ket(generator, arguments.ket[0], arguments.ket[1], **options).ket() for _ in range(arguments.kets)]
    return bra, kets, host.boys_table()


def from_stream(arguments):
    with open(arguments.stream) as handle:
        beats = packets.read_stream_lines(handle)
    result = engine.Engine(lanes=arguments.lanes).run(beats)
    matches = [item for item in result.pairs if item.pair_id == arguments.pair_id]
    if len(matches) <= arguments.occurrence:
        sys.exit("pair %d occurs %d times with a defined result" % (arguments.pair_id, len(matches)))
    chosen = matches[arguments.occurrence]
    return chosen.slice_result.pair, chosen.kets, chosen.table


def print_quartet(bra, ket, table, out):
    item = slice_model.quartet(bra, ket, table)
    out.append("quartet L_bra %d L_ket %d" % (bra.l, ket.l))
    for axis, name in enumerate("xyz"):
        out.append(f32("P" + name, bra.center[axis]))
    out.append(f32("p", bra.exponent))
    out.append(f32("Kb", bra.prefactor))
    for axis, name in enumerate("xyz"):
        out.append(f32("Q" + name, ket.center[axis]))
    out.append(f32("q", ket.exponent))
    if item is None:
        out.append("skipped, L %d exceeds 4" % (bra.l + ket.l))
        return

    # setup
    setup = item.setup
    out.append("setup")
    for name in ("X", "Y", "Z", "s", "pq", "d2"):
        out.append(f32(name, getattr(setup, name)))
    for step, value in enumerate(setup.y_steps):
        out.append(f32("y%d" % step, value))
    for name in ("r2", "rho", "T", "c"):
        out.append(f32(name, getattr(setup, name)))
    for n, value in enumerate(setup.w):
        out.append(f32("w[%d]" % n, value))

    # boys
    boys = item.boys
    if boys.asymptotic:
        out.append("boys asymptotic")
        for step, value in enumerate(boys.y_steps):
            out.append(f32("y%d" % step, value))
        out.append(f32("y2", boys.y2))
        for m, value in enumerate(boys.c):
            out.append(f32("c[%d]" % m, value))
    else:
        out.append("boys table g %d" % boys.g)
        for name in ("T0", "d", "d1", "d2", "d3"):
            out.append(f32(name, getattr(boys, name)))
        for j, value in enumerate(boys.f):
            out.append(f32("f[%d]" % j, value))
        for m, (first, second) in enumerate(boys.taylor):
            out.append(f32("u[%d] first" % m, first))
            out.append(f32("u[%d] second" % m, second))
    for m, value in enumerate(boys.F):
        out.append(f32("F[%d]" % m, value))
    for n, value in enumerate(item.seeds):
        out.append(f32("seed[%d]" % n, value))

    # recursion
    out.append("recursion")
    for n in range(item.l_total - 1, -1, -1):
        for index in hermite.indices(item.l_total - n)[1:]:
            out.append(f32("R(%d)_%s" % (n, tuv(index)), item.levels[n][index]))
    out.append("tensor")
    for position, value in enumerate(item.R):
        out.append(f32("R[%d] %s" % (position, tuv(hermite.indices(item.l_total)[position])), value))
    for word, value in enumerate(item.bank_words()):
        out.append("%-16s %016x" % ("bank[%d]" % word, value))


def print_pair(bra, kets, table, lanes, out, products):
    result = slice_model.contract_pair(bra, kets, table, lanes)
    out.append("pair %d la %d lb %d lanes %d sums %d quartets %d of %d" % (bra.pair_id, bra.la, bra.lb, result.lanes, result.sums, result.contracted, len(kets)))
    for number, item in enumerate(result.quartets):
        if item is None:
            out.append("quartet %d skipped" % number)
        else:
            out.append("quartet %d L %d T %08x (%.9g) %s" % (number, item.l_total, item.setup.T, f32_value(item.setup.T), "asymptotic" if item.boys.asymptotic else "table g %d" % item.boys.g))
    if products:
        out.append("products: quartet k b kappa r term R D product sum")
        for item in result.products:
            out.append("%d %2d %2d %3d %d %2d  %08x %08x %08x  %016x  %.17g" % (item.quartet, item.k, item.b, item.kappa, item.r, item.term, item.R, item.D, item.value, item.sum_after, f64_value(item.sum_after)))
    out.append("partial sums")
    for b, row in enumerate(result.partial_sums):
        for r, value in enumerate(row):
            out.append(f64("S[%d][%d]" % (b, r), value))
    out.append("hermite J")
    for b, value in enumerate(result.J):
        out.append(f64("J[%d] %s" % (b, tuv(hermite.indices(bra.l)[b])), value))
    out.append("return words")
    for number, word in enumerate(result.return_words):
        out.append("%-16s %016x" % ("word %d" % number, word))
    beats, elements = return_to_beats(result.return_words)
    out.append("elements")
    for element, beat in zip(elements, beats):
        name = "%d %s %s" % (element.number, tuv(element.a), tuv(element.b))
        out.append("%s  beat %032x%s" % (f64(name, element.value), beat.data, " last" if beat.last else ""))


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.dump", description="Print the intermediates of one quartet or one pair.")
    parser.add_argument("what", choices=("quartet", "pair"))
    parser.add_argument("--seed", type=int, default=1, help="generated inputs: random seed")
    parser.add_argument("--bra", type=int, nargs=2, default=(1, 1), metavar=("LA", "LB"))
    parser.add_argument("--ket", type=int, nargs=2, default=(1, 0), metavar=("LC", "LD"))
    parser.add_argument("--kets", type=int, default=3, help="generated kets in the batch")
    parser.add_argument("--far", action="store_true", help="move the kets away so that T takes the asymptotic branch")
    parser.add_argument("--stream", help="input stream file, one beat a line as written by packets.stream_lines")
    parser.add_argument("--pair-id", type=int, default=0)
    parser.add_argument("--occurrence", type=int, default=0, help="which occurrence of the pair identifier in the stream")
    parser.add_argument("--ket-number", type=int, default=0, help="quartet: ket of the batch")
    parser.add_argument("--lanes", type=int, default=None, help="default from the package")
    parser.add_argument("--products", action="store_true", help="pair: list every product")
    arguments = parser.parse_args(argv)

    if arguments.stream:
        bra, kets, table = from_stream(arguments)
    else:
        bra, kets, table = generated(arguments)

    out = []
    if arguments.what == "quartet":
        if not 0 <= arguments.ket_number < len(kets):
            sys.exit("the batch has %d kets" % len(kets))
        print_quartet(bra, kets[arguments.ket_number], table, out)
    else:
        print_pair(bra, kets, table, arguments.lanes, out, arguments.products)
    print("\n".join(out))


if __name__ == "__main__":
    main()
