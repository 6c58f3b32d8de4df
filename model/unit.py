from dataclasses import dataclass

from model import fp

THREADS = 2
FPRS = 16
VRS = 32
SLICES = 4

OP_CFGW, OP_CFGR, OP_CKRD, OP_FPRRD = 8, 9, 10, 11

CHECK_MASK, INJECT, FIR, RECOVERIES, MASKED, CORRECTED = range(6)
COUNTER_LIMIT = 0xFFFF

# checker numbers
ISSUE_PARITY = 0
COMPLETION_PARITY = 1
LOAD_PARITY = 2
VECTOR_PARITY = 3
OPERAND_PARITY = 4
MULTIPLIER_RESIDUE = 5
ADDER_RESIDUE = 6
NORMALIZE_PARITY = 7
ROUND_PARITY = 8
CONTROL_PARITY = 9
UB_PARITY = 10
UNCORRECTABLE = 11
PROTOCOL = 12
SECOND_FAILURE = 13

PACKET_CHECKERS = (ISSUE_PARITY, OPERAND_PARITY, MULTIPLIER_RESIDUE, ADDER_RESIDUE,
                   NORMALIZE_PARITY, ROUND_PARITY, CONTROL_PARITY)

# Check-bit rows of the (39,32) Hsiao code, as in the RTL's encoder
HSIAO_ROWS = (0x00003FFF, 0x007FC01F, 0x0F83C1E1, 0x719C4E22, 0xB664B244, 0xDAA91488,
              0xED522910)


# BIT HELPERS

def odd_parity(value):
    return 1 ^ (bin(value).count("1") & 1)


def byte_parity(value, count):
    """Odd parity of each byte, bit i over byte i."""
    return sum(odd_parity((value >> (8 * i)) & 0xFF) << i for i in range(count))


def get_slice(vector, index):
    return (vector >> (96 - 32 * index)) & 0xFFFFFFFF


def put_slice(vector, index, word):
    shift = 96 - 32 * index
    return (vector & ~(0xFFFFFFFF << shift)) | ((word & 0xFFFFFFFF) << shift)


def hsiao_encode(word):
    check = 0
    for row, mask in enumerate(HSIAO_ROWS):
        check |= (bin(word & mask).count("1") & 1) << row
    return (check << 32) | word


def issue_fields(data):
    return {
        "opcode": (data >> 44) & 0xF,
        "fmt": (data >> 43) & 1,
        "rm": (data >> 41) & 3,
        "thread": (data >> 40) & 1,
        "a": (data >> 36) & 0xF,
        "b": (data >> 32) & 0xF,
        "c": (data >> 28) & 0xF,
        "t": (data >> 24) & 0xF,
        "tag": (data >> 16) & 0xFF,
        "value": data & 0xFFFF,
    }


def issue_packet(opcode, fmt=0, rm=0, thread=0, a=0, b=0, c=0, t=0, tag=0, value=0):
    return ((opcode << 44) | (fmt << 43) | (rm << 41) | (thread << 40) | (a << 36) | (b << 32)
            | (c << 28) | (t << 24) | (tag << 16) | value)


# STATE

CONTROL_WIDTHS = {"thread": 3, "tag": 8, "vr": 5, "mask": 4}  # thread: one bit per copy


class Entry:
    def __init__(self, thread, tag, vr, mask, data):
        self.copies = [thread] * 3  # thread, stored three times and voted
        self.tag = tag
        self.vr = vr
        self.mask = mask  # bit s set: slice s written
        self.data = data  # 128 bits, slice 0 in 127:96
        self.parity_good = True
        self.control_parity = self._control_parity()  # odd parity over tag, vr and mask as written

    @property
    def thread(self):
        return int(sum(self.copies) >= 2)

    def _control_parity(self):
        return odd_parity((self.tag << 9) | (self.vr << 4) | self.mask)

    @property
    def control_good(self):
        return self.control_parity == self._control_parity()


@dataclass(frozen=True)
class PortResult:
    thread: int
    tag: int
    data: int
    flags: int
    cc: int


@dataclass(frozen=True)
class Recovery:
    checkers: int  # FIR bits of the error
    thread: int
    tag: int
    rollback: bool
    status_thread: int = None  # rolled-back thread, else the recorded one

    def __post_init__(self):
        if self.status_thread is None:
            object.__setattr__(self, "status_thread", self.thread)


class Checkstop(Exception):
    pass


class Unit:
    """Transaction-level state of the unit.

    Each call acts at once, so a caller that needs the interface's cycle rules makes its
    calls in the order in which the items take effect and leaves out discarded work until
    it is sent again.
    """

    def __init__(self, ub_depth=11):
        self.ub_depth = ub_depth
        self.reset()

    def reset(self):
        self.fpr = [[0] * FPRS for _ in range(THREADS)]
        self.checkpoint = [[0] * VRS for _ in range(THREADS)]
        self.flipped = {}  # (thread, vr, slice): codeword bits upset in the macro
        self.ub = []  # oldest first
        self.config = [0] * 6
        self.checkstop = False
        self.results = []
        self.recoveries = []
        self.armed = None  # (checkers, rollback thread) of each item awaiting completion

    # PORTS

    def issue(self, data, parity=None):
        """One packet. Returns its PortResult, or None when it was discarded or dropped."""
        f = issue_fields(data)
        if self.checkstop:
            return self._checkstop_issue(f, data)

        opcode = f["opcode"]
        thread = f["thread"]
        arithmetic = opcode <= fp.FCMP

        natural = []
        if parity is not None and parity != byte_parity(data, 6):
            natural.append(ISSUE_PARITY)
        points = [ISSUE_PARITY, CONTROL_PARITY]
        if arithmetic or opcode == OP_FPRRD:
            points.append(OPERAND_PARITY)
        if arithmetic and opcode != fp.FCMP:
            points += [MULTIPLIER_RESIDUE, ADDER_RESIDUE, NORMALIZE_PARITY, ROUND_PARITY]
        if self._check(points, natural, thread, f["tag"]):
            return None

        if arithmetic:
            result = self._arithmetic(f)
        elif opcode == OP_CFGW:
            self._config_write(data >> 32 & 0xFF, f["value"])
            result = PortResult(thread, f["tag"], 0, 0, 0)
        elif opcode == OP_CFGR:
            result = PortResult(thread, f["tag"], self._config_read(data >> 32 & 0xFF), 0, 0)
        elif opcode == OP_CKRD:
            result = self._checkpoint_read(thread, f["tag"], (data >> 37) & 3, (data >> 32) & 0x1F)
        elif opcode == OP_FPRRD:
            result = PortResult(thread, f["tag"], self.fpr[thread][f["a"]], 0, 0)
        else:
            result = PortResult(thread, f["tag"], 0, 0, 0)

        self.results.append(result)
        self._completed(PACKET_CHECKERS, None)
        return result

    def load(self, thread, reg, tag, data72, ctl_parity=None, order_conflict=False, order_doubt=False):
        """One load. Returns False when it was discarded.

        order_conflict says that the write-order mask holds the FPR when the load reaches
        the port register, and order_doubt that the mask or a field it was built from had
        bad parity then. Both depend on cycles, so the testbench supplies them.
        """
        self._require_running()
        natural = []
        data = data72 & 0xFFFFFFFFFFFFFFFF
        if data72 >> 64 != byte_parity(data, 8):
            natural.append(LOAD_PARITY)
        if ctl_parity is not None and ctl_parity != self._ctl_parity(thread, reg, 4, tag):
            natural.append(LOAD_PARITY)
        if order_conflict and order_doubt:
            natural.append(LOAD_PARITY)
        if self._check([LOAD_PARITY], natural, thread, tag):
            return False

        self._allocate(Entry(thread, tag, reg, 0b0011, data << 64))
        self.fpr[thread][reg] = data
        if order_conflict and not order_doubt:
            self._stop(PROTOCOL)
        self._completed((LOAD_PARITY,), None)
        return True

    def vector(self, thread, vr, tag, data, parity=None, ctl_parity=None, order_conflict=False,
               order_doubt=False):
        """One vector result. Returns False when it was discarded. Only a result to a VR
        below 16 meets the write-order check."""
        self._require_running()
        conflict = order_conflict and vr < FPRS
        natural = []
        if parity is not None and parity != byte_parity(data, 16):
            natural.append(VECTOR_PARITY)
        if ctl_parity is not None and ctl_parity != self._ctl_parity(thread, vr, 5, tag):
            natural.append(VECTOR_PARITY)
        if conflict and order_doubt:
            natural.append(VECTOR_PARITY)
        if self._check([VECTOR_PARITY], natural, thread, tag):
            return False

        self._allocate(Entry(thread, tag, vr, 0b1111, data))
        if vr < FPRS:
            self.fpr[thread][vr] = data >> 64
        if conflict and not order_doubt:
            self._stop(PROTOCOL)
        self._completed((VECTOR_PARITY,), None)
        return True

    def retire(self, thread, tag, parity=None):
        """Retire one entry into the checkpoint. Returns False when nothing was written."""
        self._require_running()
        natural = []
        port_good = parity is None or parity == (odd_parity(thread) << 1 | odd_parity(tag))
        if not port_good:
            natural.append(COMPLETION_PARITY)

        # only entries with good control parity take part
        matches = [e for e in self.ub if e.control_good and e.thread == thread and e.tag == tag]
        if len(matches) > 1 or any(not e.parity_good for e in matches):
            natural.append(UB_PARITY)

        # An upset tag, VR or mask makes the entry's own retire miss it
        own_bad = any(not e.control_good and e.thread == thread for e in self.ub)
        if not matches and port_good and own_bad:
            natural.append(UB_PARITY)

        if self._check([COMPLETION_PARITY, UB_PARITY], natural, thread, tag):
            return False
        if not matches:
            if port_good and not own_bad:
                self._stop(PROTOCOL)
            return False

        # With checker 10 masked, a double match commits the OR of the entries and frees both
        vr = mask = data = 0
        for entry in matches:
            vr, mask, data = vr | entry.vr, mask | entry.mask, data | entry.data
            self.ub.remove(entry)
        for index in range(SLICES):
            if mask >> index & 1:
                vector = self.checkpoint[thread][vr]
                self.checkpoint[thread][vr] = put_slice(vector, index, get_slice(data, index))
                self.flipped.pop((thread, vr, index), None)
        self._completed((COMPLETION_PARITY, UB_PARITY), thread)
        return True

    def retire_all(self):
        """Retire every entry in allocation order, as the core would in program order."""
        while self.ub:
            entry = self.ub[0]
            self.retire(entry.thread, entry.tag)

    # FAULTS FOR TESTS

    def upset_checkpoint(self, thread, vr, index, bits):
        """Flip codeword bits (38:0) of one macro word."""
        key = (thread, vr, index)
        self.flipped[key] = self.flipped.get(key, 0) ^ bits

    def upset_entry(self, thread, tag):
        self._find_entry(thread, tag).parity_good = False

    def upset_entry_control(self, thread, tag, field, bit):
        """Flip one bit of an entry's stored tag, vr or mask, or one copy of its thread."""
        if not 0 <= bit < CONTROL_WIDTHS[field]:
            raise ValueError("%s has no bit %d" % (field, bit))
        entry = self._find_entry(thread, tag)
        if field == "thread":
            entry.copies[bit] ^= 1
        else:
            setattr(entry, field, getattr(entry, field) ^ (1 << bit))

    # VIEWS

    def fpr_view(self):
        return [list(bank) for bank in self.fpr]

    def restored_fpr(self, thread, reg, skip_thread=None):
        """FPR as the restore rebuilds it: checkpoint, then the thread's entries by age."""
        words = [get_slice(self.checkpoint[thread][reg], index) for index in (0, 1)]
        if thread != skip_thread:
            for entry in self.ub:
                if entry.thread == thread and entry.vr == reg:
                    for index in (0, 1):
                        if entry.mask >> index & 1:
                            words[index] = get_slice(entry.data, index)
        return (words[0] << 32) | words[1]

    def consistent(self):
        return all(self.fpr[h][r] == self.restored_fpr(h, r) for h in range(THREADS) for r in range(FPRS))

    # INTERNALS

    def _find_entry(self, thread, tag):
        for entry in self.ub:
            if entry.thread == thread and entry.tag == tag:
                return entry
        raise KeyError((thread, tag))

    def _require_running(self):
        if self.checkstop:
            raise Checkstop("unit is checkstopped")

    @staticmethod
    def _ctl_parity(thread, reg, reg_bits, tag):
        return (odd_parity((thread << reg_bits) | reg) << 1) | odd_parity(tag)

    def _arithmetic(self, f):
        thread = f["thread"]
        bank = self.fpr[thread]
        op, fmt = f["opcode"], f["fmt"]
        r = fp.execute(op, fmt, f["rm"], bank[f["a"]], bank[f["b"]], bank[f["c"]])
        if op != fp.FCMP:
            if fmt == fp.BINARY32:
                bank[f["t"]] = (r.data & 0xFFFFFFFF00000000) | (bank[f["t"]] & 0xFFFFFFFF)
                mask = 0b0001
            else:
                bank[f["t"]] = r.data
                mask = 0b0011
            self._allocate(Entry(thread, f["tag"], f["t"], mask, r.data << 64))
        return PortResult(thread, f["tag"], r.data, r.flags, r.cc)

    def _allocate(self, entry):
        if any(e.control_good and e.thread == entry.thread and e.tag == entry.tag for e in self.ub):
            raise ValueError("tag %d of thread %d is already in the update buffer" % (entry.tag, entry.thread))
        if self.ub_depth is not None and len(self.ub) >= self.ub_depth:
            self._stop(PROTOCOL)
        self.ub.append(entry)

    def _check(self, points, natural, thread, tag):
        """Registers the flags of one item. Returns True when the item is discarded."""
        fired = set(natural)
        inject = self.config[INJECT]
        if inject & 0x10 and (inject & 0xF) in points:
            fired.add(inject & 0xF)
            if not inject & 0x20:
                self.config[INJECT] = inject & ~0x10
        if not fired:
            return False

        unmasked = {k for k in fired if not self.config[CHECK_MASK] >> k & 1}
        if len(unmasked) < len(fired):
            self._count(MASKED)
        if not unmasked:
            return False

        self._error(unmasked, thread, tag)
        return True

    def _error(self, checkers, thread, tag):
        if self.armed is not None:
            self._stop(SECOND_FAILURE)

        cause = sum(1 << k for k in checkers)
        rollback = thread if UB_PARITY in checkers else None
        bits = cause
        arms = [(cause, rollback)]

        # The overlay cannot use an entry with bad control parity, so a recovery for another
        # cause rolls back the thread of such entries when they all belong to one thread
        bad_threads = {e.thread for e in self.ub if not e.control_good}
        if rollback is None and len(bad_threads) == 1 and not self.config[CHECK_MASK] >> UB_PARITY & 1:
            rollback = bad_threads.pop()
            bits |= 1 << UB_PARITY
            arms.append((1 << UB_PARITY, rollback))

        fir = self.config[FIR]
        if not fir & (1 << 15):
            self.config[FIR] = bits | (1 << 15) | (thread << 16) | (tag << 24)
        self._count(RECOVERIES)

        if rollback is not None:
            self.ub = [e for e in self.ub if e.thread != rollback]
        self._restore()
        self.armed = tuple(arms)
        status_thread = thread if rollback is None else rollback
        self.recoveries.append(Recovery(bits, thread, tag, rollback is not None, status_thread))

    def _restore(self):
        for thread in range(THREADS):
            for reg in range(FPRS):
                for index in (0, 1):
                    upset = self.flipped.get((thread, reg, index), 0)
                    weight = bin(upset).count("1")
                    if weight == 1:
                        self._count(CORRECTED)
                    elif weight > 1:
                        self._stop(UNCORRECTABLE)

        # the overlay checks only the entry it uses
        for thread in range(THREADS):
            for reg in range(FPRS):
                for index in (0, 1):
                    used = self._overlay_entry(thread, reg, index)
                    if used is not None and not (used.parity_good and used.control_good):
                        self._stop(UNCORRECTABLE)
        for thread in range(THREADS):
            for reg in range(FPRS):
                self.fpr[thread][reg] = self.restored_fpr(thread, reg)

    def _overlay_entry(self, thread, reg, index):
        """Youngest entry of the thread that writes this FPR slice, as stored."""
        used = None
        for entry in self.ub:
            if entry.thread == thread and entry.vr == reg and entry.mask >> index & 1:
                used = entry
        return used

    def _completed(self, checkers, thread):
        if self.armed is None:
            return
        left = tuple((bits, rollback) for bits, rollback in self.armed
                     if not (any(bits >> k & 1 for k in checkers) and rollback in (None, thread)))
        self.armed = left or None

    def _stop(self, cause):
        self.config[FIR] |= 1 << cause
        self.checkstop = True
        raise Checkstop("checkstop, FIR bit %d" % cause)

    def _count(self, index):
        self.config[index] = min(COUNTER_LIMIT, self.config[index] + 1)

    def _config_write(self, address, value):
        if address == CHECK_MASK:
            self.config[CHECK_MASK] = value & 0x7FF
        elif address == INJECT:
            self.config[INJECT] = value & 0x3F
        elif address == FIR:
            self.config[FIR] = 0
        elif address in (RECOVERIES, MASKED, CORRECTED):
            self.config[address] = 0

    def _config_read(self, address):
        if address < len(self.config):
            return self.config[address]
        return 0

    def _checkstop_issue(self, f, data):
        if f["opcode"] != OP_CFGR:
            return None
        result = PortResult(f["thread"], f["tag"], self._config_read(data >> 32 & 0xFF), 0, 0)
        self.results.append(result)
        return result

    def _checkpoint_read(self, thread, tag, index, vr):
        word = get_slice(self.checkpoint[thread][vr], index)
        codeword = hsiao_encode(word) ^ self.flipped.get((thread, vr, index), 0)
        return PortResult(thread, tag, codeword, 0, 0)
