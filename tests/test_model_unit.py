import os
import random
import sys
from collections import Counter

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from model import fp  # noqa: E402
from model import gen_programs  # noqa: E402
from model import gen_vectors  # noqa: E402
from model import unit as unit_model  # noqa: E402
from model.unit import Checkstop, PortResult, Recovery, Unit, byte_parity, issue_packet  # noqa: E402
from test_model_fp import reference  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
NAMES = [name for name, _ in gen_programs.PROGRAMS]
ONE = 0x3FF0000000000000
TWO = 0x4000000000000000


# PROGRAM FILES

def program_files(name):
    records = gen_programs.read_program(os.path.join(CASES, "prog_%s.hex" % name))
    checkpoint = gen_programs.read_state(os.path.join(CASES, "prog_%s_ckpt.hex" % name), 32)
    fprs = gen_programs.read_state(os.path.join(CASES, "prog_%s_fpr.hex" % name), 16)
    return records, checkpoint, fprs


def replay(records):
    """Results and final state of a program, rebuilt without the unit model."""
    fpr = [[0] * 16 for _ in range(2)]
    writes = [[], []]
    results = []
    for record in records:
        if record["kind"] == gen_programs.KIND_LOAD:
            data = record["data72"] & (2 ** 64 - 1)
            fpr[record["thread"]][record["reg"]] = data
            writes[record["thread"]].append((record["reg"], {0: data >> 32, 1: data % 2 ** 32}))
        elif record["kind"] == gen_programs.KIND_VECTOR:
            data = record["data"]
            if record["vr"] < 16:
                fpr[record["thread"]][record["vr"]] = data >> 64
            words = {s: (data >> (96 - 32 * s)) % 2 ** 32 for s in range(4)}
            writes[record["thread"]].append((record["vr"], words))
        else:
            packet = record["packet"]
            op, fmt, rm, thread = packet >> 44, (packet >> 43) & 1, (packet >> 41) & 3, (packet >> 40) & 1
            a, b, c, t = [(packet >> shift) & 0xF for shift in (36, 32, 28, 24)]
            bank = fpr[thread]
            result = fp.execute(op, fmt, rm, bank[a], bank[b], bank[c])
            results.append((result.data, result.flags, result.cc, int(op != 7)))
            if op == 7:
                continue
            if fmt == 1:
                bank[t] = (result.data >> 32 << 32) | (bank[t] % 2 ** 32)
                writes[thread].append((t, {0: result.data >> 32}))
            else:
                bank[t] = result.data
                writes[thread].append((t, {0: result.data >> 32, 1: result.data % 2 ** 32}))

    checkpoint = []
    for thread in range(2):
        words = [[0] * 4 for _ in range(32)]
        for vr, slices in writes[thread]:
            for s, word in slices.items():
                words[vr][s] = word
        checkpoint += [sum(w << (96 - 32 * s) for s, w in enumerate(v)) for v in words]
    return results, checkpoint, fpr[0] + fpr[1]


def replay_differences(records, checkpoint, fprs):
    results, want_checkpoint, want_fprs = replay(records)
    found = [(r["data"], r["flags"], r["cc"], r["writes"]) for r in records
             if r["kind"] == gen_programs.KIND_ISSUE]
    differences = [("result", i) for i, (x, y) in enumerate(zip(found, results)) if x != y]
    differences += [("checkpoint", i) for i, (x, y) in enumerate(zip(checkpoint, want_checkpoint)) if x != y]
    differences += [("fpr", i) for i, (x, y) in enumerate(zip(fprs, want_fprs)) if x != y]
    if len(checkpoint) != 64 or len(fprs) != 32 or len(found) != len(results):
        differences.append(("length", None))
    return differences


@pytest.mark.parametrize("name", NAMES)
def test_program_is_current(name):
    for file_name, text in gen_programs.build(name).items():
        with open(os.path.join(CASES, file_name)) as handle:
            assert handle.read() == text, file_name


@pytest.mark.parametrize("name", NAMES)
def test_program_replays(name):
    assert replay_differences(*program_files(name)) == []


@pytest.mark.parametrize("name", NAMES)
def test_program_keeps_rules(name):
    records, _, _ = program_files(name)
    assert gen_programs.program_violations(records) == []


def test_workload_shape():
    records, _, _ = program_files("workload")
    assert [r["kind"] for r in records[:32]] == [gen_programs.KIND_LOAD] * 32
    assert {(r["thread"], r["reg"]) for r in records[:32]} == {(h, n) for h in range(2) for n in range(16)}
    issues = [r for r in records if r["kind"] == gen_programs.KIND_ISSUE]
    assert len(issues) == len(records) - 32 >= 2900
    packets = [r["packet"] for r in issues]
    assert {(p >> 44, (p >> 43) & 1, (p >> 41) & 3, (p >> 40) & 1) for p in packets} == {
        (op, fmt, rm, thread) for op in range(8) for fmt in range(2) for rm in range(4) for thread in range(2)}
    nan_results = sum(r["cc"] == 3 for r in issues)
    assert nan_results < len(issues) // 20


def test_ieee_program_against_exact():
    records, _, _ = program_files("ieee")
    fpr = [[0] * 16 for _ in range(2)]
    checked = 0
    for record in records:
        if record["kind"] == gen_programs.KIND_LOAD:
            fpr[record["thread"]][record["reg"]] = record["data72"] & (2 ** 64 - 1)
            continue
        packet = record["packet"]
        op, fmt, rm, thread = packet >> 44, (packet >> 43) & 1, (packet >> 41) & 3, (packet >> 40) & 1
        a, b, c, t = [(packet >> shift) & 0xF for shift in (36, 32, 28, 24)]
        bank = fpr[thread]
        assert (record["data"], record["flags"], record["cc"]) == reference(op, fmt, rm, bank[a], bank[b], bank[c])
        if op != 7:
            bank[t] = record["data"] if fmt == 0 else (record["data"] | bank[t] % 2 ** 32)
        checked += 1
    assert checked >= 300
    flags = 0
    for record in records:
        flags |= record.get("flags", 0)
    assert flags == 0b1111


def test_ieee_program_holds_every_vector():
    records, _, _ = program_files("ieee")
    fpr = [[0] * 16 for _ in range(2)]
    issued = Counter()
    for record in records:
        if record["kind"] == gen_programs.KIND_LOAD:
            fpr[record["thread"]][record["reg"]] = record["data72"] & (2 ** 64 - 1)
            continue
        packet = record["packet"]
        op, fmt, rm, thread = packet >> 44, (packet >> 43) & 1, (packet >> 41) & 3, (packet >> 40) & 1
        a, b, c = [fpr[thread][(packet >> shift) & 0xF] for shift in (36, 32, 28)]
        issued[(op, fmt, rm, a, b, c if op <= 3 else None)] += 1
    wanted = Counter()
    for fmt in (0, 1):
        for r in gen_vectors.read_vectors(os.path.join(CASES, ("fp_b64.hex", "fp_b32.hex")[fmt])):
            wanted[(r["op"], fmt, r["rm"], r["a"], r["b"], r["c"] if r["op"] <= 3 else None)] += 1
    assert sum(wanted.values()) >= 8000
    assert wanted - issued == Counter()


def test_west_program_shape():
    records, checkpoint, fprs = program_files("west")
    vectors = {(r["thread"], r["vr"]) for r in records if r["kind"] == gen_programs.KIND_VECTOR}
    loads = {(r["thread"], r["reg"]) for r in records if r["kind"] == gen_programs.KIND_LOAD}
    assert vectors == {(h, v) for h in range(2) for v in range(32)}
    assert loads == {(h, n) for h in range(2) for n in range(16)}

    # binary32 results into registers whose low word came from the west ports
    kept = 0
    last_west = {}
    for record in records:
        if record["kind"] == gen_programs.KIND_ISSUE:
            packet = record["packet"]
            key = ((packet >> 40) & 1, (packet >> 24) & 0xF)
            if (packet >> 43) & 1 and record["writes"] and last_west.get(key):
                kept += 1
            if record["writes"]:
                last_west[key] = False
        elif record["kind"] == gen_programs.KIND_LOAD:
            last_west[(record["thread"], record["reg"])] = True
        elif record["vr"] < 16:
            last_west[(record["thread"], record["vr"])] = True
    assert kept >= 50


def test_replay_check_catches_flipped_bits():
    records, checkpoint, fprs = program_files("west")
    rng = random.Random(4)
    issue_index = next(i for i, r in enumerate(records) if r["kind"] == gen_programs.KIND_ISSUE and r["writes"])
    bad = [dict(r) for r in records]
    bad[issue_index]["data"] ^= 1 << rng.randrange(64)
    assert replay_differences(bad, checkpoint, fprs) != []

    bad_checkpoint = list(checkpoint)
    bad_checkpoint[rng.randrange(64)] ^= 1 << rng.randrange(128)
    assert replay_differences(records, bad_checkpoint, fprs) != []

    bad_fprs = list(fprs)
    bad_fprs[rng.randrange(32)] ^= 1 << rng.randrange(64)
    assert replay_differences(records, checkpoint, bad_fprs) != []


def test_rules_catch_bad_program():
    records, _, _ = program_files("workload")
    index = next(i for i, r in enumerate(records) if r["kind"] == gen_programs.KIND_ISSUE and r["writes"])
    target = (records[index]["packet"] >> 24) & 0xF
    thread = (records[index]["packet"] >> 40) & 1
    reader = unit_model.issue_packet(fp.FADD, 0, 0, thread, target, target, target, target, 0x55)
    bad = records[:index + 1] + [{"kind": 1, "packet": reader, "data": 0, "flags": 0, "cc": 0, "writes": 1}]
    assert any(i == index + 1 for i, _ in gen_programs.program_violations(bad))

    load = next(r for r in records if r["kind"] == gen_programs.KIND_LOAD)
    broken = dict(load, data72=load["data72"] ^ (1 << 64))
    assert gen_programs.program_violations([broken]) != []


# UNIT MODEL

def load_data(value):
    return (byte_parity(value, 8) << 64) | value


def test_binary32_result_keeps_low_word():
    unit = Unit()
    unit.load(0, 1, 0, load_data(ONE | 0x12345678))
    unit.load(0, 2, 1, load_data(TWO | 0x9ABCDEF0))
    unit.load(0, 3, 2, load_data(0x1111111122222222))
    result = unit.issue(issue_packet(fp.FMUL, 1, 0, 0, 1, 2, 0, 3, 3))
    single = fp.execute(fp.FMUL, 1, 0, ONE, TWO).data
    assert result.data == single and single & 0xFFFFFFFF == 0
    assert unit.fpr[0][3] == (single & 0xFFFFFFFF00000000) | 0x22222222
    assert unit.consistent()
    unit.retire_all()
    assert unit.checkpoint[0][3] == ((single >> 32) << 96) | (0x22222222 << 64)


def test_vector_results_and_fprs():
    unit = Unit()
    data = int("0123456789abcdef" * 2, 16) ^ (5 << 100)
    unit.vector(1, 4, 9, data)
    unit.vector(1, 20, 10, data ^ 1)
    assert unit.fpr[1][4] == data >> 64
    assert unit.fpr[1][15] == 0
    unit.load(1, 4, 11, load_data(ONE))
    unit.retire_all()
    assert unit.checkpoint[1][4] == (ONE << 64) | (data & (2 ** 64 - 1))
    assert unit.checkpoint[1][20] == data ^ 1
    assert unit.consistent()


def random_traffic(unit, rng, count):
    tags = [0, 0]

    def tag(thread):
        tags[thread] = (tags[thread] + 1) & 0xFF
        return tags[thread]

    for _ in range(count):
        thread = rng.getrandbits(1)
        choice = rng.randrange(4)
        if len(unit.ub) >= 8 or choice == 0:
            if unit.ub:
                oldest = next(e for e in unit.ub if e.thread == unit.ub[0].thread)
                unit.retire(oldest.thread, oldest.tag)
        elif choice == 1:
            unit.load(thread, rng.randrange(16), tag(thread), load_data(rng.getrandbits(64)))
        elif choice == 2:
            unit.vector(thread, rng.randrange(32), tag(thread), rng.getrandbits(128))
        else:
            regs = [rng.randrange(16) for _ in range(4)]
            unit.issue(issue_packet(rng.randrange(7), rng.getrandbits(1), rng.randrange(4), thread,
                                    *regs, tag(thread)))
    return tag


def test_fpr_copy_equals_checkpoint_with_entries():
    rng = random.Random(21)
    unit = Unit()
    for _ in range(20):
        random_traffic(unit, rng, 30)
        assert unit.consistent()


def test_recovery_restores_fprs_and_replays():
    rng = random.Random(22)
    unit = Unit()
    tag = random_traffic(unit, rng, 60)
    before = unit.fpr_view()
    entries = len(unit.ub)

    packet = issue_packet(fp.FADD, 0, 0, 1, 1, 2, 3, 4, tag(1))
    parity = byte_parity(packet, 6) ^ 1
    assert unit.issue(packet, parity) is None
    assert unit.fpr_view() == before and len(unit.ub) == entries
    assert unit.recoveries[-1].checkers == 1 << unit_model.ISSUE_PARITY
    assert unit.config[unit_model.FIR] == (1 << 0) | (1 << 15) | (1 << 16) | ((packet >> 16 & 0xFF) << 24)
    assert unit.armed is not None

    assert unit.issue(packet) is not None
    assert unit.armed is None
    assert unit.config[unit_model.RECOVERIES] == 1


def test_rollback_of_update_buffer_error():
    rng = random.Random(23)
    unit = Unit()
    random_traffic(unit, rng, 80)
    unit.load(0, 5, 200, load_data(0x4010000000000000))
    unit.load(1, 6, 201, load_data(0x4020000000000000))
    other = [list(bank) for bank in unit.fpr][1]

    victim = next(e for e in unit.ub if e.thread == 0)
    unit.upset_entry(0, victim.tag)
    assert unit.retire(0, victim.tag) is False
    recovery = unit.recoveries[-1]
    assert recovery.rollback and recovery.thread == 0
    assert not any(e.thread == 0 for e in unit.ub)
    assert unit.fpr[0] == [v >> 64 for v in unit.checkpoint[0][:16]]
    assert unit.fpr[1] == other
    assert unit.consistent()

    unit.load(1, 7, 202, load_data(ONE))
    assert unit.armed is not None, "another thread's item does not complete the rollback"
    unit.load(0, 7, 203, load_data(ONE))
    unit.retire(0, 203)
    assert unit.armed is None


def test_sticky_injection_ends_in_checkstop():
    unit = Unit()
    cfgw = issue_packet(unit_model.OP_CFGW, a=0, b=unit_model.INJECT, value=0x30 | unit_model.OPERAND_PARITY)
    assert unit.issue(cfgw) is not None
    packet = issue_packet(fp.FMADD, tag=1, t=2)
    assert unit.issue(packet) is None
    with pytest.raises(Checkstop):
        unit.issue(packet)
    assert unit.config[unit_model.FIR] & (1 << unit_model.SECOND_FAILURE)
    with pytest.raises(Checkstop):
        unit.load(0, 0, 0, load_data(0))


def test_one_shot_injection_recovers():
    unit = Unit()
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.INJECT, value=0x10 | unit_model.ROUND_PARITY))
    fcmp = issue_packet(fp.FCMP, tag=1)
    assert unit.issue(fcmp) is not None, "a compare does not reach the round checker"
    packet = issue_packet(fp.FMUL, tag=2, t=3)
    assert unit.issue(packet) is None
    assert unit.config[unit_model.INJECT] == unit_model.ROUND_PARITY
    assert unit.issue(packet) is not None
    assert unit.armed is None and not unit.checkstop


def test_masked_checker_counts():
    unit = Unit()
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.LOAD_PARITY))
    assert unit.load(0, 1, 1, load_data(ONE) ^ (1 << 64))
    assert unit.config[unit_model.MASKED] == 1
    assert unit.recoveries == []
    read = unit.issue(issue_packet(unit_model.OP_CFGR, b=unit_model.MASKED, tag=2))
    assert read.data == 1


def test_counters_saturate_and_clear():
    unit = Unit()
    unit.config[unit_model.MASKED] = 0xFFFF
    unit._count(unit_model.MASKED)
    assert unit.config[unit_model.MASKED] == 0xFFFF
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.MASKED, value=0x1234))
    assert unit.config[unit_model.MASKED] == 0


def test_checkpoint_word_correction():
    unit = Unit()
    unit.load(0, 3, 1, load_data(0x4008000000000000))
    unit.retire(0, 1)
    unit.load(0, 3, 2, load_data(ONE))
    unit.upset_checkpoint(0, 3, 0, 1 << 7)
    assert unit.load(1, 0, 3, load_data(0) ^ (1 << 70)) is False
    assert unit.config[unit_model.CORRECTED] == 1
    assert unit.fpr[0][3] == ONE

    assert unit.load(1, 0, 3, load_data(0))
    assert unit.armed is None
    unit.upset_checkpoint(1, 9, 1, 0b11 << 30)
    with pytest.raises(Checkstop):
        unit.load(1, 1, 4, load_data(0) ^ (1 << 70))
    assert unit.config[unit_model.FIR] & (1 << unit_model.UNCORRECTABLE)


def test_protocol_errors():
    unit = Unit()
    with pytest.raises(Checkstop):
        unit.retire(0, 77)
    assert unit.config[unit_model.FIR] & (1 << unit_model.PROTOCOL)

    unit = Unit(ub_depth=11)
    for tag in range(11):
        unit.load(0, tag % 16, tag, load_data(ONE))
    with pytest.raises(Checkstop):
        unit.load(1, 0, 0, load_data(ONE))


def test_configuration_reads():
    unit = Unit()
    unit.load(1, 2, 5, load_data(0xC000000000000000))
    unit.retire(1, 5)
    word = unit.issue(issue_packet(unit_model.OP_CKRD, thread=1, b=2, tag=6))
    assert word.data == unit_model.hsiao_encode(0xC0000000)
    assert word.data >> 39 == 0
    unit.upset_checkpoint(1, 2, 0, 1 << 35)
    assert unit.issue(issue_packet(unit_model.OP_CKRD, thread=1, b=2, tag=7)).data == word.data ^ (1 << 35)
    low_word = unit.issue(issue_packet(unit_model.OP_CKRD, thread=1, a=2, b=2, tag=8))
    assert low_word.data == 0
    assert unit.issue(issue_packet(unit_model.OP_FPRRD, thread=1, a=2, tag=9)).data == 0xC000000000000000
    reserved = unit.issue(issue_packet(13, thread=1, a=2, tag=10))
    assert (reserved.data, reserved.flags, reserved.cc) == (0, 0, 0)
    assert unit.issue(issue_packet(unit_model.OP_CFGR, b=0x40, tag=11)).data == 0


def test_hsiao_code_corrects_single_errors():
    columns = set()
    for bit in range(32):
        column = unit_model.hsiao_encode(1 << bit) >> 32
        assert bin(column).count("1") == 3
        columns.add(column)
    assert len(columns) == 32
    assert unit_model.hsiao_encode(0) == 0


# UPDATE-BUFFER CONTROL UPSETS

THREE = 0x4008000000000000
FOUR = 0x4010000000000000
VICTIM_TAGS = (3, 5)


def two_thread_buffer():
    """Both threads with a committed F1, then three live entries each."""
    unit = Unit()
    for thread, value in ((0, ONE), (1, TWO)):
        unit.load(thread, 1, 1, load_data(value))
        unit.retire(thread, 1)
    unit.load(0, 2, 2, load_data(THREE))
    unit.load(1, 2, 2, load_data(FOUR))
    unit.issue(victim_packet(0))
    unit.issue(victim_packet(1))
    unit.load(0, 4, 4, load_data(FOUR))
    unit.load(1, 4, 6, load_data(THREE))
    return unit


def victim_packet(thread):
    return issue_packet((fp.FADD, fp.FMUL)[thread], thread=thread, a=1, b=2, t=3, tag=VICTIM_TAGS[thread])


def restart(unit, thread):
    assert unit.issue(victim_packet(thread)) is not None
    assert unit.retire(thread, VICTIM_TAGS[thread])
    assert unit.armed is None
    unit.load(thread, 4, 4 + 2 * thread, load_data((FOUR, THREE)[thread]))


@pytest.mark.parametrize("field, bit", [("tag", 7), ("tag", 0), ("vr", 3), ("mask", 2)])
@pytest.mark.parametrize("victim", [0, 1])
def test_entry_control_upset_rolls_back(victim, field, bit):
    unit = two_thread_buffer()
    other = 1 - victim
    tag = VICTIM_TAGS[victim]
    assert unit.retire(victim, 2)
    kept = [(e.thread, e.tag) for e in unit.ub if e.thread == other]
    other_fprs = list(unit.fpr[other])

    unit.upset_entry_control(victim, tag, field, bit)
    assert unit.retire(victim, tag) is False
    assert not unit.checkstop
    assert unit.recoveries == [Recovery(1 << unit_model.UB_PARITY, victim, tag, True)]
    assert unit.config[unit_model.FIR] == (1 << 10) | (1 << 15) | (victim << 16) | (tag << 24)
    assert [(e.thread, e.tag) for e in unit.ub] == kept
    assert unit.fpr[victim] == [v >> 64 for v in unit.checkpoint[victim][:16]]
    assert unit.fpr[victim][2] == (THREE, FOUR)[victim] and unit.fpr[victim][3] == 0
    assert unit.fpr[other] == other_fprs
    assert unit.consistent()

    restart(unit, victim)
    unit.retire_all()
    clean = two_thread_buffer()
    clean.retire_all()
    assert unit.fpr == clean.fpr and unit.checkpoint == clean.checkpoint


@pytest.mark.parametrize("copy", [0, 1, 2])
@pytest.mark.parametrize("victim", [0, 1])
def test_thread_copy_upset_is_voted_out(victim, copy):
    unit = two_thread_buffer()
    other = 1 - victim
    unit.upset_entry_control(victim, 2, "thread", copy)
    assert all(e.control_good for e in unit.ub)

    # the other thread's entry with the same tag is retired first
    assert unit.retire(other, 2)
    assert unit.retire(victim, 2)
    unit.retire_all()
    clean = two_thread_buffer()
    clean.retire_all()
    assert unit.recoveries == [] and not unit.checkstop
    assert unit.fpr == clean.fpr and unit.checkpoint == clean.checkpoint


def test_two_thread_copies_move_the_entry():
    unit = two_thread_buffer()
    entry = unit._find_entry(0, 4)
    unit.upset_entry_control(0, 4, "thread", 0)
    unit.upset_entry_control(0, 4, "thread", 2)
    assert entry.thread == 1 and entry.control_good


# younger entry whose tag becomes that of an older live entry of its thread, and the
# retires ahead of it
SAME_THREAD_TAGS = {0: (3, 0, [2]), 1: (6, 2, [2, 5])}


@pytest.mark.parametrize("victim", [0, 1])
def test_upset_tag_equal_to_live_entry_takes_no_retire(victim):
    unit = two_thread_buffer()
    tag, bit, ahead = SAME_THREAD_TAGS[victim]
    unit.upset_entry_control(victim, tag, "tag", bit)
    value = unit.fpr[victim][2]

    for older in ahead:
        assert unit.retire(victim, older)
    assert unit.recoveries == []
    assert unit.checkpoint[victim][2] >> 64 == value
    assert unit.retire(victim, tag) is False
    assert unit.recoveries == [Recovery(1 << unit_model.UB_PARITY, victim, tag, True)]
    assert not any(e.thread == victim for e in unit.ub)
    assert unit.consistent()

    if victim == 0:
        restart(unit, 0)
    else:
        unit.load(1, 4, 6, load_data(THREE))
    unit.retire_all()
    clean = two_thread_buffer()
    clean.retire_all()
    assert unit.fpr == clean.fpr and unit.checkpoint == clean.checkpoint
    assert unit.armed is None


# two flips that keep the control parity and give the tag of a live entry
DOUBLE_UPSETS = {0: (4, [("tag", 2), ("tag", 1)]), 1: (6, [("vr", 0), ("tag", 2)])}


@pytest.mark.parametrize("victim", [0, 1])
def test_retire_matching_two_entries_rolls_back(victim):
    unit = two_thread_buffer()
    other = 1 - victim
    kept = [(e.thread, e.tag) for e in unit.ub if e.thread == other]
    tag, flips = DOUBLE_UPSETS[victim]
    entry = unit._find_entry(victim, tag)
    for field, bit in flips:
        unit.upset_entry_control(victim, entry.tag, field, bit)
    assert all(e.control_good for e in unit.ub)
    assert [e.tag for e in unit.ub if e.thread == victim].count(2) == 2

    assert unit.retire(victim, 2) is False
    assert not unit.checkstop
    assert unit.recoveries == [Recovery(1 << unit_model.UB_PARITY, victim, 2, True)]
    assert [(e.thread, e.tag) for e in unit.ub] == kept
    assert unit.consistent()


def test_double_match_under_mask_commits_both():
    unit = two_thread_buffer()
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.UB_PARITY))
    unit.upset_entry_control(0, 4, "tag", 2)
    unit.upset_entry_control(0, 0, "tag", 1)
    assert unit.retire(0, 2)
    assert unit.config[unit_model.MASKED] == 1 and unit.recoveries == []
    assert [e.tag for e in unit.ub if e.thread == 0] == [3]
    assert unit.checkpoint[0][6] >> 64 == THREE | FOUR


@pytest.mark.parametrize("victim", [0, 1])
def test_unmatched_retire_with_bad_entry_of_other_thread(victim):
    unit = two_thread_buffer()
    other = 1 - victim
    unit.upset_entry_control(other, VICTIM_TAGS[other], "tag", 0)
    with pytest.raises(Checkstop):
        unit.retire(victim, 77)
    assert unit.recoveries == []
    assert unit.config[unit_model.FIR] == 1 << unit_model.PROTOCOL


@pytest.mark.parametrize("met", [True, False])
@pytest.mark.parametrize("victim", [0, 1])
def test_rollback_keeps_bad_entry_of_other_thread(victim, met):
    unit = two_thread_buffer()
    other = 1 - victim
    unit.upset_entry_control(other, VICTIM_TAGS[other], *(("mask", 3) if met else ("vr", 4)))
    unit.upset_entry(victim, 2)
    if met:
        with pytest.raises(Checkstop):
            unit.retire(victim, 2)
        assert unit.config[unit_model.FIR] & (1 << unit_model.UNCORRECTABLE)
        return

    # a bad entry at VR 16 and above is not used by the restore and waits for its retire
    assert unit.retire(victim, 2) is False
    assert [e.tag for e in unit.ub if not e.control_good] == [VICTIM_TAGS[other]]
    restart_thread(unit, victim)
    for tag in (2, VICTIM_TAGS[victim], 4 + 2 * victim):
        assert unit.retire(victim, tag)
    assert unit.armed is None
    assert unit.retire(other, 2)
    assert unit.retire(other, VICTIM_TAGS[other]) is False
    assert unit.recoveries[-1] == Recovery(1 << unit_model.UB_PARITY, other, VICTIM_TAGS[other], True)
    assert not unit.checkstop


# RECOVERY THAT MEETS A BAD ENTRY

def restart_thread(unit, thread):
    """Send every item of the thread in two_thread_buffer again, from its load of F2."""
    unit.load(thread, 2, 2, load_data((THREE, FOUR)[thread]))
    unit.issue(victim_packet(thread))
    unit.load(thread, 4, 4 + 2 * thread, load_data((FOUR, THREE)[thread]))


def cause_load(unit, thread, bad):
    return unit.load(thread, 7, 40, load_data(ONE) ^ (bad << 64)), 1 << unit_model.LOAD_PARITY, 40


def cause_issue(unit, thread, bad):
    packet = issue_packet(fp.FADD, thread=thread, a=1, b=2, t=7, tag=40)
    return unit.issue(packet, byte_parity(packet, 6) ^ bad), 1 << unit_model.ISSUE_PARITY, 40


def cause_retire(unit, thread, bad):
    good = (unit_model.odd_parity(thread) << 1) | unit_model.odd_parity(2)
    return unit.retire(thread, 2, good ^ bad), 1 << unit_model.COMPLETION_PARITY, 2


RECOVERY_CAUSES = [cause_load, cause_issue, cause_retire]


@pytest.mark.parametrize("cause", RECOVERY_CAUSES, ids=[c.__name__ for c in RECOVERY_CAUSES])
@pytest.mark.parametrize("cause_thread", [0, 1])
@pytest.mark.parametrize("bad_thread", [0, 1])
def test_recovery_rolls_back_thread_of_bad_entry(bad_thread, cause_thread, cause):
    unit = two_thread_buffer()
    other = 1 - bad_thread
    unit.upset_entry_control(bad_thread, VICTIM_TAGS[bad_thread], "mask", 3)
    kept = [(e.thread, e.tag) for e in unit.ub if e.thread == other]
    other_fprs = list(unit.fpr[other])

    result, cause_bit, tag = cause(unit, cause_thread, True)
    assert result in (None, False)
    assert not unit.checkstop
    bits = cause_bit | (1 << unit_model.UB_PARITY)
    assert unit.recoveries == [Recovery(bits, cause_thread, tag, True, bad_thread)]
    assert unit.config[unit_model.FIR] == bits | (1 << 15) | (cause_thread << 16) | (tag << 24)
    assert [(e.thread, e.tag) for e in unit.ub] == kept
    assert unit.fpr[bad_thread] == [v >> 64 for v in unit.checkpoint[bad_thread][:16]]
    assert unit.fpr[other] == other_fprs
    assert unit.armed == ((cause_bit, None), (1 << unit_model.UB_PARITY, bad_thread))

    restart_thread(unit, bad_thread)
    result, _, _ = cause(unit, cause_thread, False)
    assert result not in (None, False)
    if cause is cause_retire and cause_thread == bad_thread:
        assert unit.armed is None
    else:
        assert unit.armed == ((1 << unit_model.UB_PARITY, bad_thread),)
    unit.retire_all()
    assert unit.armed is None and not unit.checkstop

    clean = two_thread_buffer()
    cause(clean, cause_thread, False)
    clean.retire_all()
    assert unit.fpr == clean.fpr and unit.checkpoint == clean.checkpoint


@pytest.mark.parametrize("bad_thread", [0, 1])
def test_error_before_rolled_back_thread_retires_is_second_failure(bad_thread):
    unit = two_thread_buffer()
    unit.upset_entry_control(bad_thread, VICTIM_TAGS[bad_thread], "tag", 5)
    assert cause_load(unit, 0, True)[0] is False
    assert cause_load(unit, 0, False)[0] is True
    assert unit.armed == ((1 << unit_model.UB_PARITY, bad_thread),)

    # the other thread's retire does not complete the rollback
    unit.retire(1 - bad_thread, 2)
    with pytest.raises(Checkstop):
        unit.load(1, 8, 41, load_data(ONE) ^ (1 << 64))
    assert unit.config[unit_model.FIR] & (1 << unit_model.SECOND_FAILURE)


def mask_buffer_checker(unit):
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.UB_PARITY))


def upset_both_threads(unit):
    unit.upset_entry_control(0, 4, "mask", 3)
    unit.upset_entry_control(1, 6, "mask", 3)


@pytest.mark.parametrize("setup", [mask_buffer_checker, upset_both_threads])
@pytest.mark.parametrize("bad_thread", [0, 1])
def test_recovery_meeting_bad_entry_checkstops(bad_thread, setup):
    unit = two_thread_buffer()
    setup(unit)
    unit.upset_entry_control(bad_thread, VICTIM_TAGS[bad_thread], "vr", 1)
    with pytest.raises(Checkstop):
        cause_load(unit, 1 - bad_thread, True)
    fir = unit.config[unit_model.FIR]
    assert fir & (1 << unit_model.UNCORRECTABLE) and not fir & (1 << unit_model.UB_PARITY)


# WRITE-ORDER CHECK

def send_west(unit, port, thread, conflict=False, doubt=False, vr=7, tag=40):
    if port == "load":
        return unit.load(thread, vr, tag, load_data(ONE), order_conflict=conflict, order_doubt=doubt)
    return unit.vector(thread, vr, tag, ONE << 64 | TWO, order_conflict=conflict, order_doubt=doubt)


PORT_CHECKERS = {"load": unit_model.LOAD_PARITY, "vector": unit_model.VECTOR_PARITY}


@pytest.mark.parametrize("port", ["load", "vector"])
@pytest.mark.parametrize("thread", [0, 1])
def test_order_conflict_in_doubt_is_port_error(thread, port):
    unit = two_thread_buffer()
    before = unit.fpr_view()
    entries = len(unit.ub)
    checker = PORT_CHECKERS[port]

    assert send_west(unit, port, thread, conflict=True, doubt=True) is False
    assert not unit.checkstop
    assert unit.recoveries == [Recovery(1 << checker, thread, 40, False)]
    assert unit.config[unit_model.FIR] == (1 << checker) | (1 << 15) | (thread << 16) | (40 << 24)
    assert unit.fpr_view() == before and len(unit.ub) == entries
    assert unit.armed == ((1 << checker, None),)

    assert send_west(unit, port, thread) is True
    assert unit.armed is None and unit.fpr[thread][7] == ONE


@pytest.mark.parametrize("port", ["load", "vector"])
@pytest.mark.parametrize("thread", [0, 1])
def test_order_conflict_in_doubt_under_mask_is_written(thread, port):
    unit = two_thread_buffer()
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << PORT_CHECKERS[port]))
    assert send_west(unit, port, thread, conflict=True, doubt=True) is True
    assert not unit.checkstop and unit.recoveries == []
    assert unit.config[unit_model.MASKED] == 1
    assert unit.fpr[thread][7] == ONE and unit.ub[-1].tag == 40


@pytest.mark.parametrize("port", ["load", "vector"])
@pytest.mark.parametrize("thread", [0, 1])
def test_order_conflict_without_doubt_checkstops(thread, port):
    unit = two_thread_buffer()
    with pytest.raises(Checkstop):
        send_west(unit, port, thread, conflict=True)
    assert unit.config[unit_model.FIR] == 1 << unit_model.PROTOCOL
    assert unit.fpr[thread][7] == ONE and unit.recoveries == []


@pytest.mark.parametrize("thread", [0, 1])
def test_order_doubt_alone_changes_nothing(thread):
    unit = two_thread_buffer()
    assert send_west(unit, "load", thread, doubt=True)
    assert send_west(unit, "vector", thread, conflict=True, vr=23, tag=41)
    assert unit.recoveries == [] and not unit.checkstop


def test_unmatched_retire_is_protocol_error_without_bad_entry():
    unit = two_thread_buffer()
    with pytest.raises(Checkstop):
        unit.retire(0, 77)
    assert unit.recoveries == []
    assert unit.config[unit_model.FIR] == 1 << unit_model.PROTOCOL

    # the same retire after a rollback has dropped the bad entry
    unit = two_thread_buffer()
    unit.upset_entry_control(0, 3, "tag", 1)
    assert unit.retire(0, 3) is False
    assert unit.recoveries[-1].rollback and not any(e.thread == 0 for e in unit.ub)
    restart(unit, 0)
    with pytest.raises(Checkstop):
        unit.retire(0, 77)
    assert unit.config[unit_model.FIR] == (1 << 10) | (1 << 12) | (1 << 15) | (3 << 24)


def test_unmatched_retire_under_mask_is_dropped():
    unit = two_thread_buffer()
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.COMPLETION_PARITY))
    assert unit.retire(0, 77, parity=0b11 ^ 1) is False
    assert not unit.checkstop and unit.config[unit_model.MASKED] == 1

    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.UB_PARITY))
    unit.upset_entry_control(1, 5, "tag", 4)
    assert unit.retire(1, 5) is False
    assert not unit.checkstop and unit.recoveries == [] and unit.config[unit_model.MASKED] == 2


# CHECKSTOP READ-OUT

def counted_unit():
    """One masked issue-parity error and one recovery behind it."""
    unit = Unit(ub_depth=4)
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=1 << unit_model.ISSUE_PARITY))
    packet = issue_packet(fp.FADD, a=1, b=1, t=2, tag=1)
    assert unit.issue(packet, byte_parity(packet, 6) ^ 1) is not None
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.INJECT, value=0x10 | unit_model.ROUND_PARITY))
    packet = issue_packet(fp.FMUL, a=1, b=2, t=3, tag=2)
    assert unit.issue(packet) is None
    assert unit.issue(packet) is not None
    return unit


def stop_uncorrectable(unit):
    unit.upset_checkpoint(1, 0, 0, 0b11)
    unit.load(0, 5, 3, load_data(ONE) ^ (1 << 64))


def stop_bad_entry(unit):
    unit.load(1, 6, 3, load_data(TWO))
    unit.upset_entry_control(0, 2, "mask", 2)
    unit.upset_entry_control(1, 3, "tag", 6)
    unit.load(0, 5, 4, load_data(ONE) ^ (1 << 64))


def stop_overflow(unit):
    for tag in (3, 4, 5):
        unit.load(1, 5, tag, load_data(ONE))


def stop_unknown_retire(unit):
    unit.retire(1, 9)


def stop_second_failure(unit):
    unit.issue(issue_packet(unit_model.OP_CFGW, b=unit_model.INJECT, value=0x30 | unit_model.CONTROL_PARITY))
    assert unit.issue(issue_packet(fp.FCMP, tag=3)) is None
    unit.issue(issue_packet(fp.FCMP, tag=3))


CAUSES = [
    (stop_uncorrectable, unit_model.UNCORRECTABLE, 2),
    (stop_bad_entry, unit_model.UNCORRECTABLE, 2),
    (stop_overflow, unit_model.PROTOCOL, 1),
    (stop_unknown_retire, unit_model.PROTOCOL, 1),
    (stop_second_failure, unit_model.SECOND_FAILURE, 2),
]


def unit_state(unit):
    entries = [(e.thread, e.tag, e.vr, e.mask, e.data, e.parity_good, e.control_good) for e in unit.ub]
    return (list(unit.config), unit.fpr_view(), entries, [list(bank) for bank in unit.checkpoint],
            dict(unit.flipped), list(unit.recoveries), unit.armed)


@pytest.mark.parametrize("stop, cause, recoveries", CAUSES, ids=[c[0].__name__ for c in CAUSES])
def test_checkstop_read_out(stop, cause, recoveries):
    unit = counted_unit()
    with pytest.raises(Checkstop):
        stop(unit)
    assert unit.checkstop
    state = unit_state(unit)
    config = state[0]
    assert config[unit_model.FIR] & (1 << cause) and config[unit_model.FIR] & (1 << 15)
    assert config[unit_model.RECOVERIES] == recoveries and config[unit_model.MASKED] == 1

    dropped = [
        (issue_packet(fp.FADD, a=1, b=2, t=6, tag=20), None),
        (issue_packet(fp.FADD, a=1, b=2, t=6, tag=21), 0),
        (issue_packet(unit_model.OP_CFGW, b=unit_model.FIR, tag=22), None),
        (issue_packet(unit_model.OP_CFGW, b=unit_model.CHECK_MASK, value=0x7FF, tag=23), None),
        (issue_packet(unit_model.OP_FPRRD, a=2, tag=24), None),
        (issue_packet(unit_model.OP_CKRD, tag=25), None),
    ]
    results = len(unit.results)
    for tag, address in enumerate((unit_model.FIR, unit_model.RECOVERIES, unit_model.MASKED)):
        for packet, parity in dropped:
            assert unit.issue(packet, parity) is None
        read = issue_packet(unit_model.OP_CFGR, thread=1, b=address, tag=tag)
        parity = byte_parity(read, 6) ^ (tag == 2)
        assert unit.issue(read, parity) == PortResult(1, tag, config[address], 0, 0)
        assert unit_state(unit) == state
    assert len(unit.results) == results + 3

    with pytest.raises(Checkstop):
        unit.load(0, 1, 30, load_data(ONE))
    with pytest.raises(Checkstop):
        unit.vector(0, 1, 31, 0)
    with pytest.raises(Checkstop):
        unit.retire(0, 1)
    assert unit_state(unit) == state
