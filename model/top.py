from dataclasses import dataclass

from model import hermite
from model.fp import f32_to_f64, fma64
from model.packets import Beat, e_list_length, e_offset, output_beat, parse_header, unpack_values


def e_lists(la, lb, e_values):
    length = e_list_length(la, lb)
    return [e_values[axis * length:(axis + 1) * length] for axis in range(3)]


@dataclass
class Element:
    number: int
    a: tuple
    b: tuple
    value: int
    accumulators: list


def back_transform(la, lb, J, e_values):
    """Cartesian elements of a pair from its Hermite J (FP64) and E values (FP32)."""
    lists = e_lists(la, lb, e_values)

    def coefficient(axis, i, j, t):
        return f32_to_f64(lists[axis][e_offset(la, lb, i, j, t)])

    elements = []
    for a in hermite.cartesian(la):
        for b in hermite.cartesian(lb):
            steps = []
            acc_x = 0
            for t in range(a[0] + b[0] + 1):
                acc_y = 0
                for u in range(a[1] + b[1] + 1):
                    acc_z = 0
                    for v in range(a[2] + b[2] + 1):
                        acc_z = fma64(coefficient(2, a[2], b[2], v), J[hermite.index(t, u, v)], acc_z)
                        steps.append(("z", t, u, v, acc_z))
                    acc_y = fma64(coefficient(1, a[1], b[1], u), acc_z, acc_y)
                    steps.append(("y", t, u, None, acc_y))
                acc_x = fma64(coefficient(0, a[0], b[0], t), acc_y, acc_x)
                steps.append(("x", t, None, None, acc_x))
            elements.append(Element(len(elements), a, b, acc_x, steps))
    return elements


def return_to_beats(return_words):
    """Output beats of one Hermite return: header word, J words, then E words."""
    header = parse_header(return_words[0])
    bra_terms = hermite.terms(header.la + header.lb)
    J = return_words[1:1 + bra_terms]
    e_values = unpack_values(return_words[1 + bra_terms:], 3 * e_list_length(header.la, header.lb))
    elements = back_transform(header.la, header.lb, J, e_values)
    beats = []
    for element in elements:
        data = output_beat(element.value, header.pair_id, element.number, header.la, header.lb)
        beats.append(Beat(data, element.number == len(elements) - 1))
    return beats, elements
