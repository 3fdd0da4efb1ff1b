#!/usr/bin/env python3
# Directed vector generator

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sf_model as sf

SEED = 20
FOLD_SEED = 33

# The committed tests/cases/directed.vec is this script's output. Rebuild it with
# "python3 model/gen_directed.py" and never edit it by hand, because make model-check
# compares the two.
DEFAULT_OUTPUT = Path(__file__).resolve().parent.parent / "tests" / "cases" / "directed.vec"


def line(slice_index, set_index, tag):
    return (tag << 9) | (set_index << 3) | slice_index


def alias_of(tag, pattern):
    # Flip the same bits in tag[13:0] and tag[27:14], which leaves the fold unchanged
    return tag ^ pattern ^ (pattern << 14)


class Vectors:
    def __init__(self):
        self.model = sf.SnoopFilter()
        self.rows = []
        self.requests = 0
        self.sent = []
        self.results = []

    def send(self, core, line_addr, opcode, way=0):
        request = sf.pack_request(line_addr, opcode, way)
        slice_index, result = self.model.request(core, request)
        self.rows.append(f"R {core} {request:012x}")
        self.rows.append(f"E {slice_index} {result:015x}")
        self.requests += 1
        self.sent.append((core, request))
        self.results.append(result)


class Generator:
    def __init__(self, seed):
        self.random = random.Random(seed)

    def below(self, limit):
        # Draw with getrandbits only, so the output does not depend on the Python version
        bits = max(1, (limit - 1).bit_length())
        while True:
            value = self.random.getrandbits(bits)
            if value < limit:
                return value

    def weighted(self, weights):
        pick = self.below(sum(weights))
        for index, weight in enumerate(weights):
            if pick < weight:
                return index
            pick -= weight
        return len(weights) - 1


def opcodes_per_slice(vectors):
    for s in range(sf.SLICES):
        target = line(s, 2 * s + 1, 0x1000 + s)
        holder = s
        asker = (s + 3) % sf.CORES
        vectors.send(holder, target, sf.READ_SHARED, s)
        for opcode in range(8):
            vectors.send(asker, target, opcode, opcode)
        vectors.send((s + 5) % sf.CORES, target, sf.READ_ONCE, 0)


def same_set_several_cores(vectors):
    first = line(2, 9, 0x123)
    second = line(2, 9, 0x456)

    # Update one set from both cores of macro 0, then from macros 2 and 3
    vectors.send(0, first, sf.READ_UNIQUE, 0)
    vectors.send(1, first, sf.READ_UNIQUE, 1)
    vectors.send(4, first, sf.READ_SHARED, 2)
    vectors.send(6, first, sf.CLEAN_UNIQUE, 5)
    vectors.send(7, first, sf.READ_ONCE, 0)
    vectors.send(3, first, sf.WRITE_UNIQUE, 0)

    # Put a second line beside the first in other macros
    vectors.send(2, second, sf.READ_SHARED, 0)
    vectors.send(5, second, sf.READ_SHARED, 7)
    vectors.send(0, second, sf.READ_ONCE, 0)
    vectors.send(7, first, sf.READ_UNIQUE, 3)
    vectors.send(1, second, sf.WRITE_UNIQUE, 0)

    # Overwrite one way with the other line
    vectors.send(0, second, sf.READ_SHARED, 0)
    vectors.send(2, first, sf.READ_ONCE, 0)
    vectors.send(3, second, sf.READ_ONCE, 0)


def aliases(vectors):
    base = 0x2A5
    near = alias_of(base, 0x0F)
    high = base ^ (1 << 28) ^ 1
    vectors.send(3, line(4, 20, base), sf.READ_SHARED, 4)
    vectors.send(5, line(4, 20, near), sf.READ_UNIQUE, 4)
    vectors.send(2, line(4, 20, high), sf.READ_SHARED, 1)
    vectors.send(3, line(4, 20, high), sf.EVICT, 4)
    vectors.send(6, line(4, 20, base), sf.READ_ONCE, 0)
    vectors.send(6, line(4, 20, base + 1), sf.READ_ONCE, 0)

    # Same fold in another set is not an alias
    vectors.send(0, line(4, 21, base), sf.READ_UNIQUE, 0)
    vectors.send(1, line(4, 21, near), sf.READ_ONCE, 0)


def evictions(vectors):
    old = line(7, 63, 0x111)
    new = line(7, 63, 0x222)

    # Fill over a way without evicting, then evict its old line
    vectors.send(0, old, sf.READ_UNIQUE, 3)
    vectors.send(0, new, sf.READ_UNIQUE, 3)
    vectors.send(1, old, sf.READ_UNIQUE, 0)
    vectors.send(0, old, sf.EVICT, 3)
    vectors.send(1, new, sf.READ_SHARED, 1)

    # Evict the right line, another way, an empty way, and twice
    vectors.send(0, new, sf.EVICT, 2)
    vectors.send(2, new, sf.READ_ONCE, 0)
    vectors.send(0, new, sf.EVICT, 3)
    vectors.send(2, new, sf.READ_ONCE, 0)
    vectors.send(0, new, sf.EVICT, 3)
    vectors.send(4, old, sf.EVICT, 6)
    vectors.send(1, new, sf.EVICT, 1)
    vectors.send(2, new, sf.READ_ONCE, 0)


def ownership_cases(vectors):
    # Evicted owner reads as absent, which the core rules must make safe
    line_evicted = line(1, 33, 0x3C3)
    vectors.send(0, line_evicted, sf.READ_UNIQUE, 2)
    vectors.send(1, line_evicted, sf.READ_SHARED, 0)
    vectors.send(0, line_evicted, sf.EVICT, 2)
    vectors.send(1, line_evicted, sf.READ_UNIQUE, 0)

    # Presence is set at lookup, before the fill data exists
    line_racing = line(6, 12, 0x5A5)
    vectors.send(0, line_racing, sf.READ_UNIQUE, 1)
    vectors.send(1, line_racing, sf.READ_UNIQUE, 1)
    vectors.send(2, line_racing, sf.READ_ONCE, 0)


def requester_excluded(vectors):
    lines = [line(0, 0, 0x700 + way) for way in range(sf.WAYS)]
    for way, target in enumerate(lines):
        vectors.send(4, target, sf.READ_SHARED, way)
    for target in lines:
        vectors.send(4, target, sf.READ_UNIQUE, 0)
        vectors.send(5, target, sf.READ_ONCE, 0)
    for way, target in enumerate(lines):
        vectors.send(4, target, sf.EVICT, way)
    for target in lines:
        vectors.send(5, target, sf.READ_ONCE, 0)


def reserved_opcodes(vectors):
    target = line(5, 44, 0x0BEE)
    vectors.send(6, target, sf.READ_SHARED, 2)
    for core in range(sf.CORES):
        vectors.send(core, target, 6, core)
        vectors.send(core, target, 7, 7 - core)
    vectors.send(1, target, sf.READ_SHARED, 0)


def every_core_and_slice(vectors):
    for core in range(sf.CORES):
        for s in range(sf.SLICES):
            vectors.send(core, line(s, 50, 0x200 + core), sf.READ_SHARED, core)
    for core in range(sf.CORES):
        for s in range(sf.SLICES):
            vectors.send((core + 1) % sf.CORES, line(s, 50, 0x200 + core), sf.READ_ONCE, 0)


def crowded_sets(vectors, generator, count):
    pool = []
    for s in (1, 4, 6):
        for set_index in (0, 37):
            tags = [0x40 * (n + 1) + s for n in range(5)]
            tags.append(alias_of(tags[0], 0x13))
            tags.append(alias_of(tags[1], 0x2000))
            pool.extend(line(s, set_index, tag) for tag in tags)
    opcode_weights = [20, 15, 10, 12, 8, 30, 3, 2]
    for _ in range(count):
        target = pool[generator.below(len(pool))]
        opcode = generator.weighted(opcode_weights)
        way = generator.below(4) if generator.below(4) else generator.below(8)
        vectors.send(generator.below(sf.CORES), target, opcode, way)


def scattered(vectors, generator, count):
    for _ in range(count):
        target = generator.random.getrandbits(42)
        opcode = generator.below(8)
        vectors.send(generator.below(sf.CORES), target, opcode, generator.below(8))


def fold_partners(bit):
    # Tag bits that land on the same partial-tag bit
    position = bit % 14 if bit < 28 else bit - 28
    return [other for other in (position, position + 14, position + 28) if other != bit and other < 33]


def fold_pairs(vectors, generator):
    # Pair a filled line with a line that differs in one tag bit, which must not alias, and with a
    # line that also differs in a bit of another fold group, which must. The holder's EVICT of the
    # second line clears its entry only for an alias, and the last lookup shows whether it did.
    pairs = []
    for bit in range(33):
        pairs.append((bit, None))
        pairs.extend((bit, partner) for partner in fold_partners(bit) if partner > bit or bit >= 28)
    for number, (bit, partner) in enumerate(pairs):
        slice_index = number % sf.SLICES
        set_index = generator.below(sf.SETS)
        tag = generator.random.getrandbits(33)
        other = tag ^ (1 << bit) ^ (0 if partner is None else 1 << partner)
        holder = generator.below(sf.CORES)
        reader = (holder + 1 + generator.below(sf.CORES - 1)) % sf.CORES
        way = generator.below(sf.WAYS)
        filled = line(slice_index, set_index, tag)
        probe = line(slice_index, set_index, other)
        vectors.send(holder, filled, (sf.READ_SHARED, sf.READ_UNIQUE, sf.CLEAN_UNIQUE)[number % 3], way)
        vectors.send(reader, probe, (sf.READ_ONCE, sf.WRITE_UNIQUE)[number % 2], 0)
        vectors.send(holder, probe, sf.EVICT, way)
        vectors.send(reader, filled, sf.READ_ONCE, 0)
        vectors.send(holder, filled, sf.EVICT, way)


# Altered folds
specified_fold = sf.partial_tag


def fold_without(bit):
    return lambda line_addr: specified_fold(line_addr & ~(1 << (bit + 9)))


def fold_top_field_high(line_addr):
    tag = (line_addr & sf.ADDRESS_MASK) >> 9
    return (tag & sf.PTAG_MASK) ^ ((tag >> 14) & sf.PTAG_MASK) ^ (((tag >> 28) & 0x1F) << 9)


def fold_middle_field_shifted(line_addr):
    tag = (line_addr & sf.ADDRESS_MASK) >> 9
    return (tag & sf.PTAG_MASK) ^ ((tag >> 15) & sf.PTAG_MASK) ^ ((tag >> 28) & 0x1F)


def fold_inverted(bit):
    return lambda line_addr: specified_fold(line_addr) ^ (1 << bit)


ALTERED_FOLDS = [(f"tag bit {bit} left out", fold_without(bit), True) for bit in range(33)] + [
    ("top field at bits 13:9", fold_top_field_high, True),
    ("middle field from tag bit 15", fold_middle_field_shifted, True),
    # Inverting a fold bit moves every partial tag alike, so every alias stays and no result changes
    ("partial-tag bit 10 inverted", fold_inverted(10), False),
]


def replay(sent, fold):
    # Swap the fold inside the model, which looks partial_tag up at every request
    sf.partial_tag = fold
    try:
        model = sf.SnoopFilter()
        return [model.request(core, request)[1] for core, request in sent]
    finally:
        sf.partial_tag = specified_fold


def check_altered_folds(vectors, first):
    # Count the results that each altered fold changes
    missed = 0
    for name, fold, separable in ALTERED_FOLDS:
        changed = replay(vectors.sent, fold)
        differ = [index for index, result in enumerate(changed) if result != vectors.results[index]]
        in_pairs = sum(1 for index in differ if index >= first)
        verdict = "separated" if differ else "same results"
        print(f"  {name}: {len(differ)} results differ, {in_pairs} of them in the fold pairs, {verdict}")
        if separable and in_pairs == 0:
            missed += 1
    return missed


def main():
    parser = argparse.ArgumentParser(description="Write the directed request and result vectors.")
    parser.add_argument("output", nargs="?", default=str(DEFAULT_OUTPUT), help="vector file to write")
    arguments = parser.parse_args()

    vectors = Vectors()
    generator = Generator(SEED)
    sections = [
        ("opcodes in every slice", lambda: opcodes_per_slice(vectors)),
        ("one set from several cores", lambda: same_set_several_cores(vectors)),
        ("aliases", lambda: aliases(vectors)),
        ("EVICT cases", lambda: evictions(vectors)),
        ("evicted owner and early presence", lambda: ownership_cases(vectors)),
        ("requester never present", lambda: requester_excluded(vectors)),
        ("reserved opcodes", lambda: reserved_opcodes(vectors)),
        ("every core in every slice", lambda: every_core_and_slice(vectors)),
        ("random requests on crowded sets", lambda: crowded_sets(vectors, generator, 400)),
        ("random requests anywhere", lambda: scattered(vectors, generator, 100)),
    ]
    for name, build in sections:
        before = vectors.requests
        build()
        print(f"{name}: {vectors.requests - before} requests")

    # Append the fold pairs behind the random requests, so that the earlier lines keep their draw
    first_pair = vectors.requests
    fold_pairs(vectors, Generator(FOLD_SEED))
    print(f"alias and non-alias pairs for every tag bit: {vectors.requests - first_pair} requests")
    print("altered folds against these vectors:")
    if check_altered_folds(vectors, first_pair):
        print("the fold pairs leave an altered fold unseparated")
        return 1

    output = Path(arguments.output)
    output.parent.mkdir(parents=True, exist_ok=True)
    output.write_text("\n".join(vectors.rows) + "\n")
    print(f"wrote {vectors.requests} requests to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
