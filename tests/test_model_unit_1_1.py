import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fp  # noqa: E402
from model import gen_programs  # noqa: E402
from model import unit as unit_model  # noqa: E402
from model.unit import Checkstop, PortResult, Recovery, Unit, byte_parity, hsiao_encode, issue_packet  # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")
ONE = 0x3FF0000000000000
TENTH = 0x3FB999999999999A
THREE = 0x4008000000000000
FOUR = 0x4010000000000000
WIDE = int("0123456789abcdef" * 2, 16)

UB_BIT = 1 << unit_model.UB_PARITY
WRITE_BIT = 1 << unit_model.WRITE_BACK
PROTOCOL_BIT = 1 << unit_model.PROTOCOL


def load_data(value):
    return (byte_parity(value, 8) << 64) | value


def fir(bits, thread, tag):
    return bits | (1 << 15) | (thread << 16) | (tag << 24)


def cfgw(address, value, tag=0x70):
    return issue_packet(unit_model.OP_CFGW, b=address, value=value, tag=tag)


def busy_unit(release):
    """Both threads with F1 = 1.0 and F2 = 0.1 committed and a live load of F4."""
    unit = Unit(release=release)
    for thread in (0, 1):
        unit.load(thread, 1, 1, load_data(ONE))
        unit.load(thread, 2, 2, load_data(TENTH))
        unit.retire(thread, 1)
        unit.retire(thread, 2)
        unit.load(thread, 4, 3, load_data(THREE))
    return unit


# F3 = 1.1, whose low word is not zero, so a binary32 write of it differs
SUM = issue_packet(fp.FADD, thread=0, a=1, b=2, t=3, tag=5)


def state(unit):
    return unit.fpr_view(), [list(bank) for bank in unit.checkpoint]


def clean_run(release, items):
    unit = busy_unit(release)
    results = [item(unit) for item in items]
    unit.retire_all()
    return results, state(unit)


# RELEASE SELECTION

def test_release_is_a_constructor_argument():
    assert Unit().release == "1.0" and not Unit().carried
    assert Unit(release="1.1").carried
    with pytest.raises(ValueError):
        Unit(release="1.2")
    with pytest.raises(ValueError):
        Unit().upset_commit("check", 0)
    with pytest.raises(ValueError):
        Unit().upset_transfer("port", "kind", 1)
    with pytest.raises(ValueError):
        Unit(release="1.1").upset_packet("wb", "data", 64)


@pytest.mark.parametrize("name", [name for name, _ in gen_programs.PROGRAMS])
def test_programs_give_the_same_results_in_1_1(name):
    records = gen_programs.read_program(os.path.join(CASES, "prog_%s.hex" % name))
    checkpoint = gen_programs.read_state(os.path.join(CASES, "prog_%s_ckpt.hex" % name), 32)
    fprs = gen_programs.read_state(os.path.join(CASES, "prog_%s_fpr.hex" % name), 16)
    unit = Unit(ub_depth=None, release="1.1")
    for record in records:
        # retire as the generator does, long before a tag comes round
        while len(unit.ub) > 32:
            assert unit.retire(unit.ub[0].thread, unit.ub[0].tag)
        if record["kind"] == gen_programs.KIND_LOAD:
            assert unit.load(record["thread"], record["reg"], record["tag"], record["data72"])
        elif record["kind"] == gen_programs.KIND_VECTOR:
            assert unit.vector(record["thread"], record["vr"], record["tag"], record["data"])
        else:
            result = unit.issue(record["packet"])
            assert (result.data, result.flags, result.cc, result.parity_good) == (
                record["data"], record["flags"], record["cc"], True)
    unit.retire_all()
    assert unit.checkpoint[0] + unit.checkpoint[1] == checkpoint
    assert unit.fpr[0] + unit.fpr[1] == fprs
    assert unit.recoveries == [] and unit.flipped == {} and unit.fpr_bad == set()


# CONFIGURATION REGISTERS

@pytest.mark.parametrize("release, value", [("1.0", 0x7FF), ("1.1", 0x47FF)])
def test_check_mask_reads_bit_14_from_1_1(release, value):
    unit = Unit(release=release)
    unit.issue(cfgw(unit_model.CHECK_MASK, 0xFFFF))
    assert unit.issue(issue_packet(unit_model.OP_CFGR, b=unit_model.CHECK_MASK, tag=1)).data == value


def test_injection_at_14_acts_only_in_1_1():
    armed = 0x10 | unit_model.WRITE_BACK
    unit = busy_unit("1.0")
    unit.issue(cfgw(unit_model.INJECT, armed))
    assert unit.issue(SUM) is not None
    assert unit.config[unit_model.INJECT] == armed and unit.recoveries == []

    unit = busy_unit("1.1")
    before = unit.fpr_view()
    unit.issue(cfgw(unit_model.INJECT, armed))
    assert unit.issue(SUM) is None
    assert unit.recoveries == [Recovery(WRITE_BIT, 0, 5, False)]
    assert unit.config[unit_model.FIR] == fir(WRITE_BIT, 0, 5)
    assert unit.config[unit_model.INJECT] == unit_model.WRITE_BACK
    assert unit.fpr_view() == before and unit.armed == ((WRITE_BIT, None),)
    assert unit.issue(SUM) is not None
    assert unit.armed is None


PACKETS = [
    issue_packet(fp.FMADD, a=1, b=2, c=4, t=6, tag=9),
    issue_packet(fp.FCMP, a=1, b=2, tag=9),
    cfgw(unit_model.RECOVERIES, 0, tag=9),
    issue_packet(unit_model.OP_CFGR, b=unit_model.FIR, tag=9),
    issue_packet(unit_model.OP_CKRD, b=1, tag=9),
    issue_packet(unit_model.OP_FPRRD, a=2, tag=9),
    issue_packet(13, tag=9),
]


@pytest.mark.parametrize("packet", PACKETS, ids=["fmadd", "fcmp", "cfgw", "cfgr", "ckrd", "fprrd", "reserved"])
def test_every_packet_meets_the_write_back_check(packet):
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.INJECT, 0x10 | unit_model.WRITE_BACK))
    assert unit.issue(packet) is None
    assert unit.recoveries == [Recovery(WRITE_BIT, 0, 9, False)]
    assert unit.config[unit_model.RECOVERIES] == 1


def test_write_back_injection_waits_for_a_packet_that_reaches_wb():
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.INJECT, 0x10 | unit_model.WRITE_BACK))
    assert unit.issue(SUM, byte_parity(SUM, 6) ^ 1) is None
    assert unit.recoveries == [Recovery(1 << unit_model.ISSUE_PARITY, 0, 5, False)]
    assert unit.config[unit_model.INJECT] == 0x10 | unit_model.WRITE_BACK

    # the replay takes the injection while the recovery is armed for it
    with pytest.raises(Checkstop):
        unit.issue(SUM)
    assert unit.config[unit_model.FIR] == fir(1 << unit_model.ISSUE_PARITY, 0, 5) | (1 << unit_model.SECOND_FAILURE)


def test_masked_write_back_injection_counts():
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.CHECK_MASK, WRITE_BIT))
    unit.issue(cfgw(unit_model.INJECT, 0x10 | unit_model.WRITE_BACK))
    assert unit.issue(SUM) is not None
    assert unit.recoveries == [] and unit.config[unit_model.MASKED] == 1
    assert unit.config[unit_model.INJECT] == unit_model.WRITE_BACK


def test_sticky_write_back_injection_ends_in_second_failure():
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.INJECT, 0x30 | unit_model.WRITE_BACK))
    assert unit.issue(SUM) is None
    with pytest.raises(Checkstop):
        unit.issue(SUM)
    assert unit.config[unit_model.FIR] == fir(WRITE_BIT, 0, 5) | (1 << unit_model.SECOND_FAILURE)


# CK AND WB REGISTERS

# site: 1.0 outcome, where "protocol" is a checkstop at the packet's retire
PACKET_SITES = {
    ("ck", "result", 40): "silent",
    ("ck", "flags", 0): "silent",
    ("ck", "cc", 1): "silent",
    ("wb", "opcode", 3): "protocol",
    ("wb", "fmt", 0): "silent",
    ("wb", "thread", 0): "protocol",
    ("wb", "target", 0): "silent",
    ("wb", "tag", 0): "protocol",
    ("wb", "data", 7): "silent",
    ("wb", "flags", 2): "silent",
    ("wb", "cc", 0): "silent",
}


def wb_record(register, field, bit):
    """Thread and tag that the WB register holds under the upset."""
    thread = 1 if (register, field) == ("wb", "thread") else 0
    tag = 5 ^ (1 << bit) if (register, field) == ("wb", "tag") else 5
    return thread, tag


@pytest.mark.parametrize("site", PACKET_SITES, ids=["%s.%s" % s[:2] for s in PACKET_SITES])
def test_packet_upset_in_1_0(site):
    clean_results, clean_state = clean_run("1.0", [lambda u: u.issue(SUM)])
    unit = busy_unit("1.0")
    unit.upset_packet(*site)
    result = unit.issue(SUM)
    assert result is not None and unit.recoveries == []

    if PACKET_SITES[site] == "protocol":
        with pytest.raises(Checkstop):
            unit.retire(0, 5)
        assert unit.config[unit_model.FIR] == PROTOCOL_BIT
        return
    unit.retire_all()
    assert not unit.checkstop and unit.recoveries == []
    assert result.parity_good
    assert (result, state(unit)) != (clean_results[0], clean_state)


def expect_packet_upset_in_1_1(site):
    clean_results, clean_state = clean_run("1.1", [lambda u: u.issue(SUM)])
    unit = busy_unit("1.1")
    before = unit.fpr_view()
    entries = [(e.thread, e.tag) for e in unit.ub]
    thread, tag = wb_record(*site)

    unit.upset_packet(*site)
    assert unit.issue(SUM) is None
    assert unit.recoveries == [Recovery(WRITE_BIT, thread, tag, False)]
    assert unit.config[unit_model.FIR] == fir(WRITE_BIT, thread, tag)
    assert unit.fpr_view() == before and [(e.thread, e.tag) for e in unit.ub] == entries
    assert unit.fpr_bad == set()

    assert unit.issue(SUM) == clean_results[0]
    assert unit.armed is None
    unit.retire_all()
    assert state(unit) == clean_state


@pytest.mark.parametrize("site", PACKET_SITES, ids=["%s.%s" % s[:2] for s in PACKET_SITES])
def test_packet_upset_in_1_1(site):
    expect_packet_upset_in_1_1(site)


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_upset_answer_of_fprrd_is_not_seen(release):
    # The answer's parity is made in CK from the CK register, so neither release sees it
    unit = busy_unit(release)
    read = issue_packet(unit_model.OP_FPRRD, a=1, tag=9)
    unit.upset_packet("ck", "answer", 60)
    assert unit.issue(read) == PortResult(0, 9, ONE ^ (1 << 60), 0, 0)
    assert unit.recoveries == []


@pytest.mark.parametrize("consumer", ["retire", "reader"])
def test_masked_write_back_check_passes_bad_parity_on(consumer):
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.CHECK_MASK, WRITE_BIT))
    unit.upset_packet("wb", "data", 40)
    result = unit.issue(SUM)
    assert result is not None and not result.parity_good
    assert unit.config[unit_model.MASKED] == 1 and unit.recoveries == []
    assert unit.fpr_bad == {(0, 3, 0)}
    assert not unit._find_entry(0, 5).parity_good

    if consumer == "retire":
        unit.retire(0, 3)
        assert unit.retire(0, 5) is False
        assert unit.recoveries == [Recovery(UB_BIT, 0, 5, True)]
        return

    # the reader's recovery meets the entry in the overlay
    with pytest.raises(Checkstop):
        unit.issue(issue_packet(fp.FMUL, a=3, b=1, t=6, tag=6))
    fir_value = unit.config[unit_model.FIR]
    assert fir_value & (1 << unit_model.OPERAND_PARITY) and fir_value & (1 << unit_model.UNCORRECTABLE)


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_failing_packet_still_takes_a_place_in_the_buffer(release):
    unit = Unit(ub_depth=2, release=release)
    unit.load(0, 1, 1, load_data(ONE))
    unit.load(0, 2, 2, load_data(TENTH))
    unit.upset_packet("wb", "data", 7)
    with pytest.raises(Checkstop):
        unit.issue(SUM)
    expected = PROTOCOL_BIT | (fir(WRITE_BIT, 0, 5) if release == "1.1" else 0)
    assert unit.config[unit_model.FIR] == expected
    assert unit.config[unit_model.RECOVERIES] == 0 and unit.results == []


def test_write_back_failure_while_armed_is_second_failure():
    unit = busy_unit("1.1")
    assert unit.issue(SUM, byte_parity(SUM, 6) ^ 1) is None
    unit.upset_packet("wb", "tag", 1)
    with pytest.raises(Checkstop):
        unit.issue(SUM)
    assert unit.config[unit_model.FIR] == fir(1 << unit_model.ISSUE_PARITY, 0, 5) | (1 << unit_model.SECOND_FAILURE)


# WEST PORT REGISTER

def send(unit, port, tag=40, thread=0):
    if port == "load":
        return unit.load(thread, 6, tag, load_data(FOUR))
    return unit.vector(thread, 20 if port == "vector20" else 6, tag, WIDE)


PORT_CHECKERS = {"load": unit_model.LOAD_PARITY, "vector": unit_model.VECTOR_PARITY}


def test_port_kind_upset_in_1_0():
    _, clean_state = clean_run("1.0", [lambda u: send(u, "vector20")])

    # a vector result taken for a load writes F4 and only two slices
    unit = busy_unit("1.0")
    unit.upset_transfer("port", "kind", 0)
    assert send(unit, "vector20") is True
    assert unit.recoveries == [] and unit.fpr[0][4] == WIDE >> 64
    unit.retire_all()
    assert not unit.checkstop and state(unit) != clean_state

    # a load taken for a vector result fails the parity of its empty half
    unit = busy_unit("1.0")
    unit.upset_transfer("port", "kind", 0)
    assert send(unit, "load") is False
    assert unit.recoveries == [Recovery(1 << unit_model.VECTOR_PARITY, 0, 40, False)]


def expect_port_kind_upset_in_1_1(port, copy):
    _, clean_state = clean_run("1.1", [lambda u: send(u, port)])
    unit = busy_unit("1.1")
    unit.upset_transfer("port", "kind", copy)
    if copy == 0:
        assert send(unit, port) is False
        assert unit.recoveries == [Recovery(1 << PORT_CHECKERS[port], 0, 40, False)]
        assert unit.config[unit_model.FIR] == fir(1 << PORT_CHECKERS[port], 0, 40)
        assert send(unit, port) is True
        assert unit.armed is None
    else:
        assert send(unit, port) is True
        assert unit.recoveries == []
    unit.retire_all()
    assert state(unit) == clean_state


@pytest.mark.parametrize("copy", [0, 1, 2])
@pytest.mark.parametrize("port", ["load", "vector"])
def test_port_kind_upset_in_1_1(port, copy):
    expect_port_kind_upset_in_1_1(port, copy)


# WEST WRITE STAGE

# (port, field, bit): 1.0 outcome, where "protocol" is a checkstop at the transfer's retire,
# "overlay" a checkstop when a restore meets the entry and "rollback" a bit-10 rollback at
# the retire
WRITE_SITES = {
    ("load", "thread", 0): "protocol",
    ("vector", "thread", 0): "protocol",
    ("load", "vr", 1): "silent",
    ("vector", "vr", 4): "silent",
    ("load", "kind", 0): "rollback",
    ("vector", "kind", 0): "silent",
    ("load", "tag", 3): "protocol",
    ("vector", "tag", 0): "protocol",
    ("load", "data", 100): "overlay",
    ("vector", "data", 70): "overlay",
    ("vector", "data", 5): "rollback",
}

WRITE_IDS = ["%s.%s.%d" % s for s in WRITE_SITES]


@pytest.mark.parametrize("site", WRITE_SITES, ids=WRITE_IDS)
def test_write_stage_upset_in_1_0(site):
    port, field, bit = site
    _, clean_state = clean_run("1.0", [lambda u: send(u, port)])
    unit = busy_unit("1.0")
    unit.upset_transfer("write", field, bit)
    assert send(unit, port) is True
    assert unit.recoveries == []
    outcome = WRITE_SITES[site]

    if outcome == "protocol":
        unit.retire(0, 3)
        with pytest.raises(Checkstop):
            unit.retire(0, 40)
        assert unit.config[unit_model.FIR] == PROTOCOL_BIT
    elif outcome == "overlay":
        packet = issue_packet(fp.FADD, thread=1, a=1, b=2, t=7, tag=9)
        with pytest.raises(Checkstop):
            unit.issue(packet, byte_parity(packet, 6) ^ 1)
        assert unit.config[unit_model.FIR] & (1 << unit_model.UNCORRECTABLE)
    elif outcome == "rollback":
        unit.retire(0, 3)
        assert unit.retire(0, 40) is False
        assert unit.recoveries == [Recovery(UB_BIT, 0, 40, True)]
    else:
        unit.retire_all()
        assert not unit.checkstop and unit.recoveries == []
        assert state(unit) != clean_state


def expect_write_stage_upset_in_1_1(port, field, bit):
    _, clean_state = clean_run("1.1", [lambda u: send(u, port)])
    unit = busy_unit("1.1")
    kept = [(e.thread, e.tag) for e in unit.ub if e.thread == 1]
    tag = 40 ^ (1 << bit) if field == "tag" else 40

    unit.upset_transfer("write", field, bit)
    assert send(unit, port) is False
    assert unit.recoveries == [Recovery(UB_BIT, 0, tag, True)]
    assert unit.config[unit_model.FIR] == fir(UB_BIT, 0, tag)
    assert [(e.thread, e.tag) for e in unit.ub] == kept
    assert unit.consistent() and unit.fpr_bad == set()
    assert unit.armed == ((UB_BIT, 0),)

    # the thread restarts at its oldest item not committed, the load of F4
    assert unit.load(0, 4, 3, load_data(THREE))
    assert send(unit, port) is True
    unit.retire_all()
    assert unit.armed is None
    assert state(unit) == clean_state


@pytest.mark.parametrize("site", WRITE_SITES, ids=WRITE_IDS)
def test_write_stage_upset_in_1_1(site):
    expect_write_stage_upset_in_1_1(*site)


@pytest.mark.parametrize("field, copy", [("kind", 1), ("thread", 1), ("thread", 2)])
def test_write_stage_copies_in_1_1(field, copy):
    unit = busy_unit("1.1")
    unit.upset_transfer("write", field, copy)
    result = send(unit, "vector")
    if field == "kind":
        assert result is False and unit.recoveries == [Recovery(UB_BIT, 0, 40, True)]
    else:
        assert result is True and unit.recoveries == []


def test_write_stage_failure_under_mask_never_commits():
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.CHECK_MASK, UB_BIT))
    unit.upset_transfer("write", "data", 5)
    assert send(unit, "vector") is True
    entry = unit._find_entry(0, 40)
    assert not entry.control_good and unit.config[unit_model.MASKED] == 1
    before = [list(bank) for bank in unit.checkpoint]

    unit.retire(0, 3)
    assert unit.retire(0, 40) is False
    assert unit.config[unit_model.MASKED] == 2 and unit.recoveries == []
    assert unit.checkpoint[0][6] == before[0][6] and entry in unit.ub


def test_write_stage_failure_under_mask_writes_the_first_thread_copy():
    unit = busy_unit("1.1")
    unit.issue(cfgw(unit_model.CHECK_MASK, UB_BIT))
    before = unit.fpr_view()
    unit.upset_transfer("write", "thread", 0)
    assert send(unit, "vector") is True
    assert unit.fpr[1][6] == WIDE >> 64 and unit.fpr[0][6] == before[0][6]
    assert not unit._find_entry(0, 40).control_good


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_write_stage_failure_with_order_violation(release):
    # the checkstop stops the recovery, and the flag is recorded with its cause
    unit = busy_unit(release)
    unit.upset_transfer("write", "data", 100)
    with pytest.raises(Checkstop):
        unit.load(0, 6, 40, load_data(FOUR), order_conflict=True)
    expected = PROTOCOL_BIT | (fir(UB_BIT, 0, 40) if release == "1.1" else 0)
    assert unit.config[unit_model.FIR] == expected
    assert unit.config[unit_model.RECOVERIES] == 0 and unit.recoveries == []


@pytest.mark.parametrize("release", ["1.0", "1.1"])
@pytest.mark.parametrize("bad", ["data", "control"])
def test_write_stage_checks_parity_as_received(release, bad):
    unit = busy_unit(release)
    unit.issue(cfgw(unit_model.CHECK_MASK, 1 << unit_model.LOAD_PARITY))
    if bad == "data":
        written = unit.load(0, 6, 40, load_data(FOUR) ^ (1 << 70))
    else:
        written = unit.load(0, 6, 40, load_data(FOUR), ctl_parity=Unit._ctl_parity(0, 6, 4, 40) ^ 1)
    assert unit.config[unit_model.MASKED] == 1
    if release == "1.0":
        assert written and unit.recoveries == []
    else:
        assert written is False and unit.recoveries == [Recovery(UB_BIT, 0, 40, True)]


# COMMIT REGISTER

def commit_with_upset(release, *upset):
    """F5 = 4.0 in thread 0, committed with one bit of C2 upset (field, bit and copy)."""
    unit = busy_unit(release)
    unit.load(0, 5, 7, load_data(FOUR))
    unit.retire(0, 3)
    if upset:
        unit.upset_commit(*upset)
    assert unit.retire(0, 7)
    return unit


def recover(unit):
    packet = issue_packet(fp.FADD, thread=1, a=1, b=2, t=7, tag=9)
    assert unit.issue(packet, byte_parity(packet, 6) ^ 1) is None


def checkpoint_read(unit, vr, index=0):
    return unit.issue(issue_packet(unit_model.OP_CKRD, a=(index << 1) | (vr >> 4), b=vr & 0xF, tag=0x33)).data


def test_commit_data_upset_in_1_0():
    unit = commit_with_upset("1.0", "data", 120)
    wrong = (FOUR >> 32) ^ (1 << 24)
    assert unit.checkpoint[0][5] >> 96 == wrong and unit.flipped == {}
    assert checkpoint_read(unit, 5) == hsiao_encode(wrong)
    recover(unit)
    assert unit.fpr[0][5] >> 32 == wrong and unit.config[unit_model.CORRECTED] == 0


@pytest.mark.parametrize("field, bit, error", [("data", 120, 1 << 24), ("check", 27, 1 << 38)])
def test_commit_upset_is_written_correctable_in_1_1(field, bit, error):
    unit = commit_with_upset("1.1", field, bit)
    assert unit.checkpoint[0][5] >> 64 == FOUR
    assert checkpoint_read(unit, 5) == hsiao_encode(FOUR >> 32) ^ error
    recover(unit)
    assert unit.fpr[0][5] == FOUR and unit.config[unit_model.CORRECTED] == 1
    assert not unit.checkstop


def test_second_upset_before_rewrite_is_uncorrectable():
    unit = commit_with_upset("1.1", "data", 120)
    unit.upset_checkpoint(0, 5, 0, 1 << 3)
    with pytest.raises(Checkstop):
        recover(unit)
    assert unit.config[unit_model.FIR] & (1 << unit_model.UNCORRECTABLE)

    # a commit to the word writes it afresh
    unit = commit_with_upset("1.1", "data", 120)
    unit.load(0, 5, 8, load_data(FOUR))
    unit.retire(0, 8)
    unit.upset_checkpoint(0, 5, 0, 1 << 3)
    recover(unit)
    assert unit.fpr[0][5] == FOUR and unit.config[unit_model.CORRECTED] == 1


COMMIT_CONTROL = [("thread", 0), ("vr", 1), ("mask", 0)]


def committed_state(unit):
    return [list(bank) for bank in unit.checkpoint], dict(unit.flipped)


@pytest.mark.parametrize("field, bit", COMMIT_CONTROL)
def test_commit_control_upset_in_1_0(field, bit):
    unit = commit_with_upset("1.0", field, bit)
    assert unit.recoveries == [] and not unit.checkstop
    assert committed_state(unit) != committed_state(commit_with_upset("1.0"))


def expect_commit_control_voted(field, bit, copy):
    unit = commit_with_upset("1.1", field, bit, copy)
    assert unit.recoveries == [] and unit.armed is None
    assert committed_state(unit) == committed_state(commit_with_upset("1.1"))


@pytest.mark.parametrize("copy", [0, 1, 2])
@pytest.mark.parametrize("field, bit", COMMIT_CONTROL)
def test_commit_control_upset_is_voted_in_1_1(field, bit, copy):
    expect_commit_control_voted(field, bit, copy)


# WRITE ORDER

@pytest.mark.parametrize("release, reader", [("1.0", 5), ("1.1", 6)])
def test_write_order_distances(release, reader):
    unit = Unit(release=release)
    assert not unit.transfer_in_order(reader - 1, writes=False)
    assert unit.transfer_in_order(reader, writes=False)
    assert not unit.transfer_in_order(7, writes=True)
    assert unit.transfer_in_order(8, writes=True)


@pytest.mark.parametrize("release", ["1.0", "1.1"])
def test_transfer_five_cycles_behind_reader(release):
    unit = busy_unit(release)
    assert unit.issue(SUM) is not None
    conflict = not unit.transfer_in_order(5, writes=False)
    if release == "1.0":
        assert unit.load(0, 1, 41, load_data(FOUR), order_conflict=conflict)
        return
    with pytest.raises(Checkstop):
        unit.load(0, 1, 41, load_data(FOUR), order_conflict=conflict)
    assert unit.config[unit_model.FIR] == PROTOCOL_BIT


def replayed_reader(cycles):
    """The reader SUM fails its write-back check (E is t+8) while a load to its operand F1 is
    accepted the given number of cycles after it. Returns the replayed result."""
    unit = busy_unit("1.1")
    unit.upset_packet("wb", "data", 7)
    assert unit.issue(SUM) is None

    # a transfer accepted in E-2 to E is discarded and sent again after the replay
    survives = cycles + 2 < 8
    if survives:
        unit.load(0, 1, 41, load_data(FOUR))
    result = unit.issue(SUM)
    if not survives:
        unit.load(0, 1, 41, load_data(FOUR))
    return result


def expect_reader_rule_keeps_replay_in_order():
    unit = Unit(release="1.1")
    in_order = clean_run("1.1", [lambda u: u.issue(SUM)])[0][0]
    for cycles in range(1, 9):
        assert unit.transfer_in_order(cycles, writes=False) == (replayed_reader(cycles) == in_order), cycles


def test_reader_rule_keeps_replay_in_order():
    expect_reader_rule_keeps_replay_in_order()


# EACH NEW CHECK SEEN TO FAIL

def test_tests_fail_without_write_back_check(monkeypatch):
    monkeypatch.setattr(Unit, "_write_back_bad", lambda self, wb: False)
    with pytest.raises(AssertionError):
        expect_packet_upset_in_1_1(("wb", "data", 7))


def test_tests_fail_without_write_stage_check(monkeypatch):
    monkeypatch.setattr(Unit, "_write_stage_bad", lambda self, *args: False)
    with pytest.raises(AssertionError):
        expect_write_stage_upset_in_1_1("vector", "tag", 0)


def test_tests_fail_without_port_kind_vote(monkeypatch):
    monkeypatch.setattr(unit_model, "vote", lambda copies: copies[0])
    with pytest.raises(AssertionError):
        expect_port_kind_upset_in_1_1("vector", 0)


def test_tests_fail_without_commit_check_bits(monkeypatch):
    monkeypatch.setattr(Unit, "_macro_word", staticmethod(lambda word, check: hsiao_encode(word)))
    with pytest.raises(AssertionError):
        test_commit_upset_is_written_correctable_in_1_1("data", 120, 1 << 24)


def test_tests_fail_without_commit_vote(monkeypatch):
    monkeypatch.setattr(unit_model, "vote", lambda copies: copies[0])
    with pytest.raises(AssertionError):
        expect_commit_control_voted("vr", 1, 0)


def test_tests_fail_with_1_0_reader_rule(monkeypatch):
    monkeypatch.setitem(unit_model.READER_CYCLES, "1.1", 5)
    with pytest.raises(AssertionError):
        expect_reader_rule_keeps_replay_in_order()
