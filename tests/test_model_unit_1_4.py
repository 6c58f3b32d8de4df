import os
import sys

import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import fp  # noqa: E402
from model import unit as unit_model  # noqa: E402
from model.unit import Checkstop, Recovery, Unit, byte_parity, issue_packet  # noqa: E402

ONE = 0x3FF0000000000000
THREE = 0x4008000000000000
WIDE = int("0123456789abcdef" * 2, 16)
OTHER = int("fedcba9876543210" * 2, 16)

UB_BIT = 1 << unit_model.UB_PARITY
LOAD_BIT = 1 << unit_model.LOAD_PARITY
PROTOCOL_BIT = 1 << unit_model.PROTOCOL
UNCORRECTABLE_BIT = 1 << unit_model.UNCORRECTABLE


def load_data(value):
    return (byte_parity(value, 8) << 64) | value


def fir(bits, thread, tag):
    return bits | (1 << 15) | (thread << 16) | (tag << 24)


def cfgw(address, value, tag=0x70):
    return issue_packet(unit_model.OP_CFGW, b=address, value=value, tag=tag)


def masked_unit(release, ub_depth=11):
    unit = Unit(ub_depth=ub_depth, release=release)
    unit.issue(cfgw(unit_model.CHECK_MASK, UB_BIT))
    return unit


def leak_load(unit):
    """Load L0 of thread 0 to F0, tag 0, which fails its write stage under the masked checker 10."""
    unit.upset_transfer("write", "data", 100)
    assert unit.load(0, 0, 0, load_data(ONE)) is True
    entry = unit._find_entry(0, 0)
    assert not entry.control_good and unit.config[unit_model.MASKED] == 1


# RELEASE SELECTION

def test_release_1_4_has_the_masks_and_reader_rule_of_1_1():
    unit = Unit(release="1.4")
    assert unit.carried and unit.transfer_in_order(6, writes=False) and not unit.transfer_in_order(5, writes=False)
    unit.issue(cfgw(unit_model.CHECK_MASK, 0xFFFF))
    assert unit.issue(issue_packet(unit_model.OP_CFGR, b=unit_model.CHECK_MASK, tag=1)).data == 0x47FF


# TRACE A: OVERFLOW

def overflow_trace(unit):
    """Trace A of the case file in a buffer of two entries: L0 fails its write stage, V1 of
    thread 1 is written, R0 is dropped, and V0 of thread 0 takes tag 0 again."""
    leak_load(unit)
    assert unit.vector(1, 0, 0, OTHER) is True
    assert unit.retire(0, 0) is False
    assert unit.config[unit_model.MASKED] == 2 and unit.recoveries == []
    unit.vector(0, 0, 0, WIDE)


def test_leaked_entry_overflows_the_buffer_in_1_1():
    unit = masked_unit("1.1", ub_depth=2)
    with pytest.raises(Checkstop):
        overflow_trace(unit)
    # no flag was registered, so the FIR holds no record
    assert unit.config[unit_model.FIR] == PROTOCOL_BIT


def test_dropped_retire_frees_the_entry_in_1_4():
    unit = masked_unit("1.4", ub_depth=2)
    overflow_trace(unit)
    assert [(e.thread, e.tag) for e in unit.ub] == [(1, 0), (0, 0)]
    assert all(e.control_good for e in unit.ub)
    assert unit.retire(1, 0) and unit.retire(0, 0)
    assert unit.ub == [] and not unit.checkstop and unit.recoveries == []
    assert unit.config[unit_model.FIR] == 0 and unit.config[unit_model.MASKED] == 2
    assert unit.checkpoint[0][0] == WIDE and unit.checkpoint[1][0] == OTHER


# TRACE B: RESTORE

def restore_trace(unit):
    """Trace B: after the dropped retire, L1 of thread 0 to F0, tag 0, arrives with a wrong
    load_data parity bit. The FMADD of thread 1 and the CKRD that E discards are left out."""
    leak_load(unit)
    assert unit.retire(0, 0) is False
    assert unit.load(0, 0, 0, load_data(THREE) ^ (1 << 64)) is False


def test_restore_meets_the_leaked_entry_in_1_1():
    unit = masked_unit("1.1")
    with pytest.raises(Checkstop):
        restore_trace(unit)
    assert unit.config[unit_model.FIR] == fir(LOAD_BIT, 0, 0) | UNCORRECTABLE_BIT


def test_restore_after_the_dropped_retire_in_1_4():
    unit = masked_unit("1.4")
    restore_trace(unit)
    assert unit.recoveries == [Recovery(LOAD_BIT, 0, 0, False)]
    assert unit.config[unit_model.FIR] == fir(LOAD_BIT, 0, 0) and not unit.checkstop
    assert unit.ub == [] and unit.fpr[0][0] == 0 and unit.consistent()

    # L1 and its retire are sent again
    assert unit.load(0, 0, 0, load_data(THREE))
    assert unit.retire(0, 0)
    assert unit.armed is None and unit.checkpoint[0][0] >> 64 == THREE and unit.fpr[0][0] == THREE


def test_restore_before_the_retire_stops_in_1_4():
    # the weakness that 1.4 keeps: a recovery between the failing write and its retire
    unit = masked_unit("1.4")
    leak_load(unit)
    with pytest.raises(Checkstop):
        packet = issue_packet(fp.FADD, thread=1, a=1, b=2, t=3, tag=5)
        unit.issue(packet, byte_parity(packet, 6) ^ 1)
    assert unit.config[unit_model.FIR] & UNCORRECTABLE_BIT


# HOLD IN C2

def hold_trace(release):
    """A vector result V0 of thread 0 to VR20 fails its write stage under the masked checker 10.
    Its retire is accepted, and its C2 falls in the E of a load parity error of thread 1, so the
    retire is discarded and left out here. VR20 is not restored, so the restore does not meet the
    entry. The retire is sent again and is dropped again."""
    unit = masked_unit(release, ub_depth=2)
    unit.upset_transfer("write", "data", 5)
    assert unit.vector(0, 20, 0, WIDE) is True
    assert unit.load(1, 1, 0, load_data(ONE) ^ (1 << 64)) is False
    assert unit.recoveries == [Recovery(LOAD_BIT, 1, 0, False)] and not unit.checkstop
    assert [(e.thread, e.tag, e.control_good) for e in unit.ub] == [(0, 0, False)]

    # sent again after the restore
    assert unit.load(1, 1, 0, load_data(ONE))
    assert unit.retire(0, 0) is False
    assert unit.armed is None
    return unit


def test_hold_in_c2_frees_at_the_retire_sent_again_in_1_4():
    unit = hold_trace("1.4")
    assert [(e.thread, e.tag) for e in unit.ub] == [(1, 0)]
    assert unit.vector(0, 21, 1, WIDE)
    assert unit.retire(1, 0) and unit.retire(0, 1)
    assert unit.ub == [] and not unit.checkstop and unit.checkpoint[0][21] == WIDE


def test_hold_in_c2_leaks_in_1_1():
    unit = hold_trace("1.1")
    assert len(unit.ub) == 2
    with pytest.raises(Checkstop):
        unit.vector(0, 21, 1, WIDE)
    assert unit.config[unit_model.FIR] & PROTOCOL_BIT


# WHAT 1.4 LEAVES AS IT WAS

def test_unmasked_write_stage_failure_rolls_back_in_1_4():
    unit = Unit(release="1.4")
    unit.upset_transfer("write", "data", 100)
    assert unit.load(0, 0, 0, load_data(ONE)) is False
    assert unit.recoveries == [Recovery(UB_BIT, 0, 0, True)] and unit.ub == []


def test_drop_frees_every_bad_entry_in_1_4():
    # a tag upset of thread 1 goes with the drop of thread 0's retire
    unit = masked_unit("1.4")
    leak_load(unit)
    assert unit.load(1, 2, 7, load_data(THREE))
    unit.upset_entry_control(1, 7, "tag", 0)
    assert unit.retire(0, 0) is False
    assert unit.ub == []


def test_retire_with_bad_port_parity_frees_nothing_in_1_4():
    # with checker 1 masked as well, a retire with bad port parity that matches nothing is
    # dropped as received and sets no retire_drop
    unit = Unit(release="1.4")
    unit.issue(cfgw(unit_model.CHECK_MASK, UB_BIT | 1 << unit_model.COMPLETION_PARITY))
    leak_load(unit)
    assert unit.retire(0, 0, parity=0) is False
    assert len(unit.ub) == 1


# EACH NEW CHECK SEEN TO FAIL

def test_tests_fail_without_the_free_of_a_dropped_retire(monkeypatch):
    monkeypatch.setattr(Unit, "_drop_frees", lambda self: None)
    for test in (test_dropped_retire_frees_the_entry_in_1_4, test_restore_after_the_dropped_retire_in_1_4,
                 test_hold_in_c2_frees_at_the_retire_sent_again_in_1_4, test_drop_frees_every_bad_entry_in_1_4):
        with pytest.raises((AssertionError, Checkstop)):
            test()
