import random
import sys
from pathlib import Path

from .fp import NEGATIVE_ZERO, bf16_round, bf16_widen, fp32_add

FP32_ADD_COUNT = 8192
BF16_SUM_COUNT = 4096
BF16_ROUND_COUNT = 4096

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "python3 -m model.vectors"

FP32_SPECIALS = [
    0x00000000, 0x80000000, 0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000,
    0x00800000, 0x80800000, 0x00800001, 0x80800001, 0x00FFFFFF, 0x3F800000, 0xBF800000,
    0x3F800001, 0xBF7FFFFF, 0x3FC00000, 0x4B000000, 0xCB000001, 0x33800000, 0xB3800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE, 0x7F000000, 0xFF000000, 0x7F800000, 0xFF800000,
    0x7FC00000, 0xFFC00000, 0x7F800001, 0xFFBFFFFF, 0x7FC12345,
]

BF16_SPECIALS = [
    0x0000, 0x8000, 0x0001, 0x807F, 0x0080, 0x8080, 0x3F80, 0xBF80, 0x3F81, 0x7F7F, 0xFF7F,
    0x7F80, 0xFF80, 0x7FC0, 0xFFC0, 0x7F81, 0x4B00, 0xC300,
]


def random_normal(generator, low=1, high=254):
    return (generator.getrandbits(1) << 31) | (generator.randint(low, high) << 23) | generator.getrandbits(23)


def fp32_pairs(generator):
    pairs = [(a, b) for a in FP32_SPECIALS for b in FP32_SPECIALS]

    # ties and near ties
    while len(pairs) < 2500:
        a = random_normal(generator, 30, 220)
        step = (((a >> 23) & 0xFF) - 24) << 23
        offset = generator.choice([0, 0, 0x00400000, 0x007FFFFF, 0x00000001])
        pairs.append((a, (generator.getrandbits(1) << 31) | (step + offset)))

    # cancellation, including results that fall below the normal range
    while len(pairs) < 3500:
        a = random_normal(generator, 1, 40) if generator.random() < 0.5 else random_normal(generator)
        distance = generator.choice([0, 0, 1, 2, 3, 17, 0x7FFFF])
        b = (a ^ 0x80000000) + generator.choice([-1, 1]) * distance
        pairs.append((a, b & 0xFFFFFFFF) if ((b >> 23) & 0xFF) not in (0, 0xFF) else (a, a ^ 0x80000000))

    # overflow
    while len(pairs) < 4200:
        sign = generator.getrandbits(1) << 31
        pairs.append((sign | random_normal(generator, 253, 254) & 0x7FFFFFFF,
                      sign | random_normal(generator, 246, 254) & 0x7FFFFFFF))

    # close exponents, both signs
    while len(pairs) < 6400:
        a = random_normal(generator, 2, 252)
        shift = generator.randint(0, 30)
        exponent = ((a >> 23) & 0xFF) - shift
        b = (generator.getrandbits(1) << 31) | (max(exponent, 0) << 23) | generator.getrandbits(23)
        pairs.append((a, b) if generator.getrandbits(1) else (b, a))

    # any patterns
    while len(pairs) < FP32_ADD_COUNT:
        pairs.append((generator.getrandbits(32), generator.getrandbits(32)))
    return pairs[:FP32_ADD_COUNT]


def split_into_bf16(bits):
    """Three BF16 patterns whose rank-order sum is exactly the normal FP32 value bits."""
    first = bits >> 16
    rest = fp32_add(bits, bf16_widen(first) ^ 0x80000000)
    second = rest >> 16
    third = fp32_add(rest, bf16_widen(second) ^ 0x80000000) >> 16
    return first, second, third


def bf16_line_sum(values):
    total = fp32_add(bf16_widen(values[0]), NEGATIVE_ZERO)
    for value in values[1:]:
        total = fp32_add(total, bf16_widen(value))
    return bf16_round(total)


def bf16_triples(generator):
    triples = [(a, b, generator.choice(BF16_SPECIALS)) for a in BF16_SPECIALS for b in BF16_SPECIALS]

    # sums that hit a tie, a near tie or the BF16 maximum when rounded
    while len(triples) < 2600:
        upper = random_normal(generator, 40, 250) >> 16
        if generator.random() < 0.1:
            upper = (generator.getrandbits(1) << 15) | 0x7F7F
        lower = generator.choice([0x8000, 0x8000, 0x7FFF, 0x8001, 0x0001, 0xFFFF, generator.getrandbits(16)])
        triples.append(split_into_bf16((upper << 16) | lower))

    # any elements, mostly normal
    while len(triples) < BF16_SUM_COUNT:
        triples.append(tuple(random_normal(generator, 100, 154) >> 16 if generator.random() < 0.9
                             else generator.getrandbits(16) for _ in range(3)))
    return triples[:BF16_SUM_COUNT]


def rounding_inputs(generator):
    values = list(FP32_SPECIALS)
    while len(values) < 3000:
        upper = random_normal(generator) >> 16
        values.append((upper << 16) | generator.choice([0x8000, 0x7FFF, 0x8001, 0x0000, 0xFFFF]))
    while len(values) < BF16_ROUND_COUNT:
        values.append(generator.getrandbits(32))
    return values[:BF16_ROUND_COUNT]


def files():
    """{file name: text} of every vector file."""
    generator = random.Random(20)
    fp32 = [f"{a:08X}{b:08X}{fp32_add(a, b):08X}" for a, b in fp32_pairs(generator)]
    sums = [f"{a:04X}{b:04X}{c:04X}{bf16_line_sum((a, b, c)):04X}" for a, b, c in bf16_triples(generator)]
    rounding = [f"{value:08X}{bf16_round(value):04X}" for value in rounding_inputs(generator)]
    return {
        "fp32_add.hex": [f"// {GENERATOR}: a, b, a + b (FP32)"] + fp32,
        "bf16_sum.hex": [f"// {GENERATOR}: a, b, c, BF16 line sum ((a + b) + c)"] + sums,
        "bf16_round.hex": [f"// {GENERATOR}: FP32 value, BF16 rounding"] + rounding,
    }


def main(arguments):
    stale = []
    for name, lines in files().items():
        text = "\n".join(lines) + "\n"
        path = CASES / name
        if "--check" in arguments:
            if not path.is_file() or path.read_text() != text:
                stale.append(name)
        else:
            CASES.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
    for name in stale:
        print(f"tests/cases/{name} differs from the model; rerun {GENERATOR}")
    return 1 if stale else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
