#!/usr/bin/env python3
# Reference model checks

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import sf_model as sf


def line(slice_index, set_index, tag):
    return (tag << 9) | (set_index << 3) | slice_index


def fields(result):
    decoded = sf.unpack_result(result)
    return decoded.presence, decoded.snoop, decoded.error


class Checker:
    def __init__(self, wrong):
        self.wrong = wrong
        self.passed = 0
        self.failed = 0
        self.flipped = False

    def expect(self, name, got, expected):
        # Corrupt one expectation on request, to show that a mismatch is caught
        if name == self.wrong and not self.flipped:
            expected = corrupt(expected)
            self.flipped = True

        if got == expected:
            self.passed += 1
            print(f"  pass  {name}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}: got {show(got)}, expected {show(expected)}")


def corrupt(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    return (corrupt(value[0]),) + tuple(value[1:])


def show(value):
    if isinstance(value, bool):
        return str(value)
    if isinstance(value, int):
        return hex(value)
    return "(" + ", ".join(show(item) for item in value) + ")"


# Lines used below: A, its alias B and C share slice 2, set 9

TAG_A = 0x123
TAG_B = (0x55 << 14) | (0x123 ^ 0x55)
TAG_C = 0x456
LINE_A = line(2, 9, TAG_A)
LINE_B = line(2, 9, TAG_B)
LINE_C = line(2, 9, TAG_C)
ENTRY_A = 0x4123


def send(model, core, line_addr, opcode, way=0):
    _, result = model.request(core, sf.pack_request(line_addr, opcode, way))
    return result


def check_fold(check):
    print("partial tag fold")
    check.expect("fold all ones", sf.partial_tag(line(0, 0, 0x1FFFFFFFF)), 0x001F)
    check.expect("fold low field only", sf.partial_tag(line(0, 0, 0x123)), 0x0123)
    check.expect("fold top field only", sf.partial_tag(line(0, 0, 1 << 28)), 0x0001)
    check.expect("fold equal fields cancel", sf.partial_tag(line(0, 0, (0x0ABC << 14) | 0x0ABC)), 0x0000)
    check.expect("fold three fields", sf.partial_tag(line(0, 0, (0x1F << 28) | (0x1234 << 14) | 0x0001)), 0x122A)
    check.expect("fold alias", sf.partial_tag(LINE_B), sf.partial_tag(LINE_A))


def check_entries(check):
    print("entry encoding and odd parity")
    check.expect("entry of ptag 0", sf.valid_entry(0x0000), 0x4000)
    check.expect("entry of ptag 1", sf.valid_entry(0x0001), 0xC001)
    check.expect("entry of ptag 0x1f", sf.valid_entry(0x001F), 0xC01F)
    check.expect("entry of ptag 0x122a", sf.valid_entry(0x122A), 0xD22A)
    check.expect("cleared entry passes", sf.parity_ok(0x8000), True)
    check.expect("all-zero word fails", sf.parity_ok(0x0000), False)
    check.expect("all-ones word fails", sf.parity_ok(0xFFFF), False)
    check.expect("valid entry passes", sf.parity_ok(0xC001), True)
    check.expect("flipped parity fails", sf.parity_ok(0x4001), False)
    check.expect("cleared entry never matches", sf.entry_matches(0x8000, 0), False)


def check_packing(check):
    print("request and result words")
    check.expect("request word", sf.pack_request(0x123456789AB, 5, 3), 0x48D159E26AEB)
    check.expect("request fields", sf.unpack_request(0x48D159E26AEB), (0x123456789AB, 5, 3))
    check.expect("result word", sf.pack_result(0x123456789AB, 6, 1, 0xA5, 2, 1), 0x48D159E26AF1A55)
    model = sf.SnoopFilter()
    slice_index, _ = model.request(0, sf.pack_request(line(5, 3, 0x77), sf.READ_ONCE, 0))
    check.expect("slice from line_addr[2:0]", slice_index, 5)


def check_opcodes(check):
    print("opcode table with core 1 holding A")
    expected = {
        sf.READ_SHARED: (0x02, sf.SNOOP_SHARED, 0, ENTRY_A),
        sf.READ_UNIQUE: (0x02, sf.SNOOP_INVALIDATE, 0, ENTRY_A),
        sf.CLEAN_UNIQUE: (0x02, sf.SNOOP_INVALIDATE, 0, ENTRY_A),
        sf.READ_ONCE: (0x02, sf.SNOOP_ONCE, 0, 0x8000),
        sf.WRITE_UNIQUE: (0x02, sf.SNOOP_INVALIDATE, 0, 0x8000),
        sf.EVICT: (0x00, sf.SNOOP_NONE, 0, 0x8000),
        6: (0x00, sf.SNOOP_NONE, 1, 0x8000),
        7: (0x00, sf.SNOOP_NONE, 1, 0x8000),
    }
    for opcode, want in expected.items():
        model = sf.SnoopFilter()
        send(model, 1, LINE_A, sf.READ_SHARED, 2)
        result = send(model, 0, LINE_A, opcode, 4)
        entry = model.slices[2].entries[9][0][4]
        check.expect(f"opcode {opcode}", fields(result) + (entry,), want)

    model = sf.SnoopFilter()
    first = send(model, 1, LINE_A, sf.READ_SHARED, 2)
    check.expect("first fill sees nobody", fields(first), (0, sf.SNOOP_NONE, 0))
    check.expect("first fill writes its entry", model.slices[2].entries[9][1][2], ENTRY_A)
    check.expect("READ_UNIQUE of an empty set", fields(send(model, 0, LINE_C, sf.READ_UNIQUE, 1)), (0, sf.SNOOP_NONE, 0))


def check_alias(check):
    print("aliases")
    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    check.expect("alias is reported present", fields(send(model, 0, LINE_B, sf.READ_UNIQUE, 0)), (0x02, sf.SNOOP_INVALIDATE, 0))
    check.expect("other tag is not present", fields(send(model, 3, LINE_C, sf.READ_ONCE, 0)), (0x00, sf.SNOOP_NONE, 0))


def check_requester(check):
    print("requester never present")
    model = sf.SnoopFilter()
    send(model, 3, LINE_A, sf.READ_SHARED, 1)
    send(model, 3, LINE_A, sf.READ_SHARED, 5)
    check.expect("own entries ignored", fields(send(model, 3, LINE_A, sf.READ_UNIQUE, 6)), (0x00, sf.SNOOP_NONE, 0))
    model.write(sf.REG_ENABLE, 0xFB)
    check.expect("own bit clear when disabled", fields(send(model, 3, LINE_A, sf.READ_ONCE, 0)), (0xF7, sf.SNOOP_ONCE, 0))


def check_evict(check):
    print("EVICT")
    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    check.expect("matching EVICT result", fields(send(model, 1, LINE_A, sf.EVICT, 2)), (0x00, sf.SNOOP_NONE, 0))
    check.expect("matching EVICT clears", model.slices[2].entries[9][1][2], 0x8000)
    check.expect("line absent after EVICT", fields(send(model, 0, LINE_A, sf.READ_UNIQUE, 0)), (0x00, sf.SNOOP_NONE, 0))

    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    send(model, 1, LINE_C, sf.EVICT, 2)
    check.expect("non-matching EVICT keeps the entry", model.slices[2].entries[9][1][2], ENTRY_A)
    check.expect("line still present", fields(send(model, 0, LINE_A, sf.READ_SHARED, 0)), (0x02, sf.SNOOP_SHARED, 0))

    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    send(model, 1, LINE_B, sf.EVICT, 2)
    check.expect("alias EVICT clears", model.slices[2].entries[9][1][2], 0x8000)

    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    send(model, 1, LINE_A, sf.EVICT, 3)
    check.expect("EVICT of another way keeps the entry", model.slices[2].entries[9][1][2], ENTRY_A)

    model = sf.SnoopFilter()
    model.write(sf.REG_INJECT, 2)
    send(model, 1, LINE_A, sf.READ_SHARED, 2)
    check.expect("injected fill", model.slices[2].entries[9][1][2], 0xC123)
    check.expect("EVICT of a failed entry reports", fields(send(model, 1, LINE_C, sf.EVICT, 2)), (0x00, sf.SNOOP_NONE, 1))
    check.expect("EVICT of a failed entry clears", model.slices[2].entries[9][1][2], 0x8000)
    check.expect("EVICT of a failed entry logs", model.read(sf.REG_LOG + 2), 0x1449)
    check.expect("EVICT is not counted", model.read(sf.REG_COUNT + 2), 0)


def check_disabled(check):
    print("disabled slice")
    model = sf.SnoopFilter()
    model.write(sf.REG_ENABLE, 0xFB)
    check.expect("ENABLE reads back", model.read(sf.REG_ENABLE), 0xFB)
    check.expect("every other core present", fields(send(model, 4, LINE_A, sf.READ_SHARED, 0)), (0xEF, sf.SNOOP_SHARED, 0))
    check.expect("counted once", model.read(sf.REG_COUNT + 2), 1)
    check.expect("EVICT presence zero", fields(send(model, 5, LINE_C, sf.EVICT, 0)), (0x00, sf.SNOOP_NONE, 0))
    check.expect("reserved presence zero", fields(send(model, 5, LINE_C, 7, 0)), (0x00, sf.SNOOP_NONE, 1))
    check.expect("other slice unaffected", fields(send(model, 6, line(3, 9, TAG_A), sf.READ_ONCE, 0)), (0x00, sf.SNOOP_NONE, 0))
    check.expect("match and disable count once", fields(send(model, 5, LINE_A, sf.READ_ONCE, 0)), (0xDF, sf.SNOOP_ONCE, 0))
    check.expect("count after second result", model.read(sf.REG_COUNT + 2), 2)
    model.write(sf.REG_ENABLE, 0xFF)
    check.expect("update kept while disabled", fields(send(model, 5, LINE_A, sf.READ_ONCE, 0)), (0x10, sf.SNOOP_ONCE, 0))
    check.expect("match alone not counted", model.read(sf.REG_COUNT + 2), 2)


def check_inject(check):
    print("parity inject")
    line_d = line(3, 17, 0x2A)
    line_e = line(3, 17, 0x77)
    model = sf.SnoopFilter()
    model.write(sf.REG_INJECT, 3)
    check.expect("INJECT reads 0", model.read(sf.REG_INJECT), 0)
    check.expect("injected fill result", fields(send(model, 1, line_d, sf.READ_UNIQUE, 6)), (0x00, sf.SNOOP_NONE, 0))
    check.expect("injected entry", model.slices[3].entries[17][1][6], 0x402A)
    check.expect("failed entry makes core present", fields(send(model, 0, line_e, sf.READ_ONCE, 0)), (0x02, sf.SNOOP_ONCE, 1))
    check.expect("first error logged", model.read(sf.REG_LOG + 3), 0x1C51)
    check.expect("extra snoop counted", model.read(sf.REG_COUNT + 3), 1)
    check.expect("second lookup", fields(send(model, 2, line_d, sf.READ_SHARED, 0)), (0x02, sf.SNOOP_SHARED, 1))
    check.expect("inject spent", model.slices[3].entries[17][2][0], 0xC02A)
    check.expect("overflow set", model.read(sf.REG_LOG + 3), 0x3C51)
    check.expect("second extra snoop", model.read(sf.REG_COUNT + 3), 2)
    check.expect("own failed entry", fields(send(model, 1, line_e, sf.READ_ONCE, 0)), (0x00, sf.SNOOP_NONE, 1))
    check.expect("own failed entry not counted", model.read(sf.REG_COUNT + 3), 2)


def check_zero_entry(check):
    print("all-zero and all-ones entries")
    line_f = line(5, 0, 0x1)
    line_g = line(5, 0, 0x2)
    model = sf.SnoopFilter()
    send(model, 7, line_f, sf.READ_SHARED, 7)
    model.write(sf.REG_INJECT, 5)
    send(model, 7, line_f, sf.EVICT, 7)
    check.expect("injected EVICT writes zero", model.slices[5].entries[0][7][7], 0x0000)
    check.expect("zero entry fails parity", fields(send(model, 0, line_g, sf.READ_ONCE, 0)), (0x80, sf.SNOOP_ONCE, 1))
    check.expect("zero entry logged", model.read(sf.REG_LOG + 5), 0x1FC0)

    model = sf.SnoopFilter()
    model.slices[5].entries[0][4][3] = 0xFFFF
    check.expect("ones entry fails parity", fields(send(model, 0, line_g, sf.READ_UNIQUE, 0)), (0x10, sf.SNOOP_INVALIDATE, 1))


def check_log(check):
    print("parity error log")
    line_h = line(6, 40, 0x300)
    line_k = line(6, 40, 0x301)
    model = sf.SnoopFilter()
    model.write(sf.REG_INJECT, 6)
    send(model, 5, line_h, sf.READ_SHARED, 1)
    model.write(sf.REG_INJECT, 6)
    send(model, 2, line_h, sf.READ_SHARED, 7)
    check.expect("log of the first failure", model.read(sf.REG_LOG + 6), 0x1368)
    model.write(sf.REG_LOG + 6, 0x1000)
    check.expect("write one clears valid", model.read(sf.REG_LOG + 6), 0x0368)
    check.expect("two failed entries", fields(send(model, 0, line_k, sf.READ_ONCE, 0)), (0x24, sf.SNOOP_ONCE, 1))
    check.expect("lowest index logged", model.read(sf.REG_LOG + 6), 0x1EA8)
    send(model, 0, line_k, sf.READ_ONCE, 0)
    check.expect("overflow", model.read(sf.REG_LOG + 6), 0x3EA8)
    model.write(sf.REG_LOG + 6, 0x2FFF)
    check.expect("write without bit 12 ignored", model.read(sf.REG_LOG + 6), 0x3EA8)
    model.write(sf.REG_LOG + 6, 0x1000)
    check.expect("write one clears overflow", model.read(sf.REG_LOG + 6), 0x0EA8)
    send(model, 0, line_k, sf.READ_ONCE, 0)
    check.expect("clear then new error", model.read(sf.REG_LOG + 6), 0x1EA8)


def check_counter(check):
    print("extra-snoop counter")
    model = sf.SnoopFilter()
    model.write(sf.REG_ENABLE, 0xFB)
    model.slices[2].count = 0xFFFE
    send(model, 0, LINE_A, sf.READ_ONCE, 0)
    check.expect("count reaches 0xffff", model.read(sf.REG_COUNT + 2), 0xFFFF)
    send(model, 0, LINE_A, sf.READ_ONCE, 0)
    check.expect("count saturates", model.read(sf.REG_COUNT + 2), 0xFFFF)
    model.write(sf.REG_COUNT + 2, 0x1234)
    check.expect("any write clears", model.read(sf.REG_COUNT + 2), 0)
    send(model, 0, LINE_A, sf.READ_ONCE, 0)
    check.expect("clear then count", model.read(sf.REG_COUNT + 2), 1)


def check_registers(check):
    print("register map")
    model = sf.SnoopFilter()
    check.expect("ENABLE reset", model.read(sf.REG_ENABLE), 0xFF)
    check.expect("READY after clear", model.read(sf.REG_READY), 0xFF)
    check.expect("LOG reset", model.read(sf.REG_LOG + 7), 0)
    check.expect("COUNT reset", model.read(sf.REG_COUNT), 0)
    check.expect("unused index 0x03", model.read(0x03), 0)
    check.expect("unused index 0x20", model.read(0x20), 0)
    before = [model.read(address) for address in range(256)]
    model.write(0x05, 0xFFFFFFFF)
    model.write(0x18, 0xFFFFFFFF)
    check.expect("unused writes ignored", [model.read(address) for address in range(256)] == before, True)
    model.write(sf.REG_ENABLE, 0x1FF)
    check.expect("ENABLE keeps bits 7:0", model.read(sf.REG_ENABLE), 0xFF)


def check_order(check):
    print("order within a slice")
    model = sf.SnoopFilter()
    send(model, 0, LINE_A, sf.READ_UNIQUE, 0)
    check.expect("later lookup sees earlier fill", fields(send(model, 1, LINE_A, sf.READ_UNIQUE, 0)), (0x01, sf.SNOOP_INVALIDATE, 0))
    model = sf.SnoopFilter()
    send(model, 1, LINE_A, sf.READ_UNIQUE, 0)
    check.expect("reversed order", fields(send(model, 0, LINE_A, sf.READ_UNIQUE, 0)), (0x02, sf.SNOOP_INVALIDATE, 0))

    model = sf.SnoopFilter()
    send(model, 0, LINE_A, sf.READ_SHARED, 3)
    send(model, 1, LINE_A, sf.READ_SHARED, 3)
    check.expect("same macro, both cores", fields(send(model, 2, LINE_A, sf.READ_SHARED, 0)), (0x03, sf.SNOOP_SHARED, 0))
    send(model, 5, LINE_C, sf.READ_SHARED, 0)
    check.expect("other macro, other line", fields(send(model, 6, LINE_C, sf.READ_ONCE, 0)), (0x20, sf.SNOOP_ONCE, 0))
    check.expect("other macro, first line", fields(send(model, 6, LINE_A, sf.READ_ONCE, 0)), (0x07, sf.SNOOP_ONCE, 0))


CHECKS = [
    check_fold,
    check_entries,
    check_packing,
    check_opcodes,
    check_alias,
    check_requester,
    check_evict,
    check_disabled,
    check_inject,
    check_zero_entry,
    check_log,
    check_counter,
    check_registers,
    check_order,
]


def main():
    parser = argparse.ArgumentParser(description="Check the snoop filter model against hand-worked cases.")
    parser.add_argument("--wrong", metavar="NAME", help="corrupt the expected value of the named check")
    arguments = parser.parse_args()

    check = Checker(arguments.wrong)
    for run in CHECKS:
        run(check)

    if arguments.wrong and not check.flipped:
        print(f"no check is named {arguments.wrong!r}")
        check.failed += 1

    print(f"{check.passed} passed, {check.failed} failed")
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
