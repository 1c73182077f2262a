from functools import lru_cache


def terms(l):
    return (l + 1) * (l + 2) * (l + 3) // 6


@lru_cache(maxsize=None)
def indices(l):
    order = []
    for n in range(l + 1):
        for t in range(n, -1, -1):
            for u in range(n - t, -1, -1):
                order.append((t, u, n - t - u))
    return tuple(order)


@lru_cache(maxsize=None)
def index(t, u, v):
    n = t + u + v
    below = terms(n - 1) if n > 0 else 0

    # within order n, t descending then u descending
    before_t = sum(n - t_prior + 1 for t_prior in range(n, t, -1))
    return below + before_t + (n - t - u)


def add(first, second):
    """Canonical index of the component-wise sum of two canonical indices."""
    table = indices(4 + 4)
    t1, u1, v1 = table[first]
    t2, u2, v2 = table[second]
    return index(t1 + t2, u1 + u2, v1 + v2)


@lru_cache(maxsize=None)
def cartesian(l):
    order = []
    for ax in range(l, -1, -1):
        for ay in range(l - ax, -1, -1):
            order.append((ax, ay, l - ax - ay))
    return tuple(order)


def components(l):
    return (l + 1) * (l + 2) // 2
