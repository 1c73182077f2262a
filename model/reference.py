import math

from model import hermite


def boys_function(n, T):
    """F_0 to F_n at T in float64: the series for small T, erf and upward recursion for large T."""
    if T < 30.0:
        values = []
        for j in range(n + 1):
            term = 1.0 / (2 * j + 1)
            total = term
            k = 0
            while term > 1e-17 * total:
                term *= 2.0 * T / (2 * j + 2 * k + 3)
                total += term
                k += 1
            values.append(math.exp(-T) * total)
        return values
    values = [0.5 * math.sqrt(math.pi / T) * math.erf(math.sqrt(T))]
    for j in range(n):
        values.append(((2 * j + 1) * values[j] - math.exp(-T)) / (2.0 * T))
    return values


def hermite_coulomb(l_total, alpha, PQ):
    """R_tuv for t + u + v <= l_total by the McMurchie-Davidson recursion in float64."""
    T = alpha * sum(x * x for x in PQ)
    F = boys_function(l_total, T)
    table = {}
    for n in range(l_total + 1):
        table[(n, 0, 0, 0)] = (-2.0 * alpha) ** n * F[n]

    def get(n, t, u, v):
        if min(t, u, v) < 0:
            return 0.0
        return table[(n, t, u, v)]

    for order in range(1, l_total + 1):
        for n in range(l_total - order + 1):
            for t, u, v in hermite.indices(order):
                if t + u + v != order:
                    continue
                if t > 0:
                    value = (t - 1) * get(n + 1, t - 2, u, v) + PQ[0] * get(n + 1, t - 1, u, v)
                elif u > 0:
                    value = (u - 1) * get(n + 1, t, u - 2, v) + PQ[1] * get(n + 1, t, u - 1, v)
                else:
                    value = (v - 1) * get(n + 1, t, u, v - 2) + PQ[2] * get(n + 1, t, u, v - 1)
                table[(n, t, u, v)] = value
    return {(t, u, v): table[(0, t, u, v)] for t, u, v in hermite.indices(l_total)}


def repulsion(bra, ket, a, b, c, d):
    """(ab|cd) over four Cartesian components of the primitives in the two pair specifications."""
    p, q = bra.exponent, ket.exponent
    P, Q = bra.center, ket.center
    alpha = p * q / (p + q)
    l_total = sum(a) + sum(b) + sum(c) + sum(d)
    R = hermite_coulomb(l_total, alpha, [P[axis] - Q[axis] for axis in range(3)])
    bra_e = bra.expansions()
    ket_e = ket.expansions()
    total = 0.0
    for t in range(a[0] + b[0] + 1):
        for u in range(a[1] + b[1] + 1):
            for v in range(a[2] + b[2] + 1):
                bra_term = bra_e[0][(a[0], b[0], t)] * bra_e[1][(a[1], b[1], u)] * bra_e[2][(a[2], b[2], v)]
                for tau in range(c[0] + d[0] + 1):
                    for nu in range(c[1] + d[1] + 1):
                        for phi in range(c[2] + d[2] + 1):
                            ket_term = ket_e[0][(c[0], d[0], tau)] * ket_e[1][(c[1], d[1], nu)] * ket_e[2][(c[2], d[2], phi)]
                            total += bra_term * (-1) ** (tau + nu + phi) * ket_term * R[(t + tau, u + nu, v + phi)]
    prefactor = 2.0 * math.pi ** 2.5 / (p * q * math.sqrt(p + q))
    return prefactor * bra.product_factor * ket.product_factor * total


def contributions(bra, kets):
    """Cartesian J elements of a bra pair, component a outer and b inner, summed over kets with L at most 4."""
    la, lb = bra.first.l, bra.second.l
    elements = []
    for a in hermite.cartesian(la):
        for b in hermite.cartesian(lb):
            total = 0.0
            for ket in kets:
                if la + lb + ket.first.l + ket.second.l > 4:
                    continue
                for row, c in enumerate(hermite.cartesian(ket.first.l)):
                    for column, d in enumerate(hermite.cartesian(ket.second.l)):
                        total += ket.density[row][column] * repulsion(bra, ket, a, b, c, d)
            elements.append(total)
    return elements
