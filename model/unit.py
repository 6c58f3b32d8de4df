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
WRITE_BACK = 14

PACKET_CHECKERS = (ISSUE_PARITY, OPERAND_PARITY, MULTIPLIER_RESIDUE, ADDER_RESIDUE,
                   NORMALIZE_PARITY, ROUND_PARITY, CONTROL_PARITY)

RELEASES = ("1.0", "1.1", "1.4")
CHECK_MASK_BITS = {"1.0": 0x7FF, "1.1": 0x47FF, "1.4": 0x47FF}

# Cycles from an older packet's handshake to the first load or vector result to its FPR
WRITER_CYCLES = 8
READER_CYCLES = {"1.0": 5, "1.1": 6, "1.4": 6}

# Check-bit rows of the (39,32) Hsiao code, as in the RTL's encoder
HSIAO_ROWS = (0x00003FFF, 0x007FC01F, 0x0F83C1E1, 0x719C4E22, 0xB664B244, 0xDAA91488,
              0xED522910)


# BIT HELPERS

def odd_parity(value):
    return 1 ^ (value.bit_count() & 1)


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
        check |= ((word & mask).bit_count() & 1) << row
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


def vote(copies):
    """Bitwise majority of three copies."""
    first, second, third = copies
    return (first & second) | (first & third) | (second & third)


def hsiao_decode(codeword):
    """Nearest codeword of a 39-bit word, as (data, error bits). A syndrome that matches no
    single bit is kept whole as the error, so it counts as uncorrectable."""
    word = codeword & 0xFFFFFFFF
    syndrome = (hsiao_encode(word) ^ codeword) >> 32
    if not syndrome:
        return word, 0
    for bit in range(32):
        if hsiao_encode(1 << bit) >> 32 == syndrome:
            return word ^ (1 << bit), 1 << bit
    return word, syndrome << 32


def used_operands(opcode):
    if opcode <= fp.FNMSUB:
        return "abc"
    if opcode <= fp.FCMP:
        return "ab"
    if opcode == OP_FPRRD:
        return "a"
    return ""


def upset_fields(release):
    """Width of every field that the upset calls can flip, by register. For a field held in
    copies the width is the number of copies."""
    copies = 3 if release != "1.0" else 1
    commit = {"data": 128, "thread": 1, "vr": 5, "mask": 4}
    if release != "1.0":
        commit["check"] = 28
    return {
        "ck": {"result": 64, "flags": 4, "cc": 2, "answer": 64},
        "wb": {"opcode": 4, "fmt": 1, "thread": 1, "target": 4, "tag": 8, "data": 64, "flags": 4, "cc": 2},
        "port": {"kind": copies},
        "write": {"kind": 2 if release != "1.0" else 1, "thread": copies, "vr": 5, "tag": 8, "data": 128},
        "commit": commit,
    }


def issue_packet(opcode, fmt=0, rm=0, thread=0, a=0, b=0, c=0, t=0, tag=0, value=0):
    return ((opcode << 44) | (fmt << 43) | (rm << 41) | (thread << 40) | (a << 36) | (b << 32)
            | (c << 28) | (t << 24) | (tag << 16) | value)


# STATE

CONTROL_WIDTHS = {"thread": 3, "tag": 8, "vr": 5, "mask": 4}  # thread: one bit per copy


class Entry:
    def __init__(self, thread, tag, vr, mask, data, bad_slices=0, poison=False):
        self.copies = [thread] * 3  # thread, stored three times and voted
        self.tag = tag
        self.vr = vr
        self.mask = mask  # bit s set: slice s written
        self.data = data  # 128 bits, slice 0 in 127:96
        self.bad_slices = bad_slices  # bit s set: a byte of slice s disagrees with its parity
        self.control_parity = self._control_parity() ^ poison  # odd parity over tag, vr and mask as written

    @property
    def thread(self):
        return int(sum(self.copies) >= 2)

    @property
    def parity_good(self):
        return not self.bad_slices & self.mask

    @parity_good.setter
    def parity_good(self, good):
        self.bad_slices = 0 if good else 0xF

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
    parity_good: bool = True  # result_parity agrees with result_data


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
    it is sent again. release selects the behaviour of release 1.0, 1.1 or 1.4.
    """

    def __init__(self, ub_depth=11, release="1.0"):
        if release not in RELEASES:
            raise ValueError("release %r is not one of %s" % (release, ", ".join(RELEASES)))
        self.release = release
        self.carried = release != "1.0"  # check bits carried to the writes
        self.ub_depth = ub_depth
        self.reset()

    def reset(self):
        self.fpr = [[0] * FPRS for _ in range(THREADS)]
        self.fpr_bad = set()  # (thread, reg, word) written with a byte against its parity, word 0 high
        self.checkpoint = [[0] * VRS for _ in range(THREADS)]
        self.flipped = {}  # (thread, vr, slice): codeword bits upset in the macro
        self.ub = []  # oldest first
        self.config = [0] * 6
        self.checkstop = False
        self.results = []
        self.recoveries = []
        self.armed = None  # (checkers, rollback thread) of each item awaiting completion
        self.upsets = {}  # register: (field, bit, copy) waiting for the next item there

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
        if any((thread, f[name], word) in self.fpr_bad for name in used_operands(opcode) for word in (0, 1)):
            natural.append(OPERAND_PARITY)
        points = [ISSUE_PARITY, CONTROL_PARITY]
        if arithmetic or opcode == OP_FPRRD:
            points.append(OPERAND_PARITY)
        if arithmetic and opcode != fp.FCMP:
            points += [MULTIPLIER_RESIDUE, ADDER_RESIDUE, NORMALIZE_PARITY, ROUND_PARITY]
        if self._check(points, natural, thread, f["tag"]):
            return None

        wb = self._execute(f, data)
        if self.carried:
            fired = self._flags([WRITE_BACK], [WRITE_BACK] if self._write_back_bad(wb) else [])
            if fired:
                # The failing packet still takes an entry, left invalid, so it can overflow the buffer
                if wb["opcode"] < fp.FCMP and self._full():
                    self._stop_with(fired, wb["thread"], wb["tag"])
                self._error(fired, wb["thread"], wb["tag"])
                return None

        result = self._write_back(wb)
        self.results.append(result)
        self._completed(PACKET_CHECKERS + ((WRITE_BACK,) if self.carried else ()), None)
        return result

    def load(self, thread, reg, tag, data72, ctl_parity=None, order_conflict=False, order_doubt=False):
        """One load. Returns False when it was discarded or its thread was rolled back.

        order_conflict says that the write-order mask holds the FPR when the load reaches
        the port register, and order_doubt that the mask or a field it was built from had
        bad parity then. Both depend on cycles, so the testbench supplies them.
        """
        self._require_running()
        data = data72 & 0xFFFFFFFFFFFFFFFF
        return self._transfer(0, thread, reg, tag, data << 64, (data72 >> 64) << 8, ctl_parity,
                              order_conflict, order_doubt)

    def vector(self, thread, vr, tag, data, parity=None, ctl_parity=None, order_conflict=False,
               order_doubt=False):
        """One vector result. Returns False when it was discarded or its thread was rolled
        back. Only a result to a VR below 16 meets the write-order check."""
        self._require_running()
        if parity is None:
            parity = byte_parity(data, 16)
        return self._transfer(1, thread, vr, tag, data, parity, ctl_parity, order_conflict, order_doubt)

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
            if port_good and self.release == "1.4":
                self._drop_frees()
            return False

        # With checker 10 masked, a double match commits the OR of the entries and frees both
        vr = mask = data = 0
        for entry in matches:
            vr, mask, data = vr | entry.vr, mask | entry.mask, data | entry.data
            self.ub.remove(entry)
        written = self._commit(thread, vr, mask, data)
        self._completed((COMPLETION_PARITY, UB_PARITY), written)
        return True

    def retire_all(self):
        """Retire every entry in allocation order, as the core would in program order."""
        while self.ub:
            entry = self.ub[0]
            self.retire(entry.thread, entry.tag)

    def transfer_in_order(self, cycles, writes):
        """Whether a load or vector result accepted this many cycles after the handshake of an
        older packet of its thread keeps the write order, for a packet that targets its FPR
        (writes) or reads it."""
        return cycles >= (WRITER_CYCLES if writes else READER_CYCLES[self.release])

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

    def upset_packet(self, register, field, bit):
        """Flip one bit of the CK register ("ck": result, flags, cc, or the answer of a packet
        other than arithmetic) or the WB register ("wb") under the next packet that passes its
        CK checks."""
        self._arm_upset(register, field, bit, 0, ("ck", "wb"))

    def upset_transfer(self, register, field, bit):
        """Flip one bit of the west port register ("port") or write stage ("write") under the
        next load or vector result that reaches it. For the kind and thread bits, bit selects
        the copy. Copy 0 is the one that 1.0 has, and in the write stage kind copy 1 is the
        vote of the port register."""
        self._arm_upset(register, field, bit, 0, ("port", "write"))

    def upset_commit(self, field, bit, copy=0):
        """Flip one bit of the commit register (C2) under the next retire that commits.
        check is the 28 check bits, slice 0 in 27:21. From 1.1 on, thread, vr and mask are
        held three times, and copy selects one."""
        if field in ("thread", "vr", "mask") and not 0 <= copy < (3 if self.carried else 1):
            raise ValueError("release %s has no copy %d of %s" % (self.release, copy, field))
        self._arm_upset("commit", field, bit, copy, ("commit",))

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

    def _arm_upset(self, register, field, bit, copy, registers):
        widths = upset_fields(self.release)
        if register not in registers or field not in widths[register]:
            raise ValueError("release %s has no field %s in %s" % (self.release, field, register))
        if not 0 <= bit < widths[register][field]:
            raise ValueError("%s %s has no bit %d" % (register, field, bit))
        self.upsets[register] = (field, bit, copy)

    @staticmethod
    def _ctl_parity(thread, reg, reg_bits, tag):
        return (odd_parity((thread << reg_bits) | reg) << 1) | odd_parity(tag)

    @staticmethod
    def _packet_control_parity(wb):
        fields = (wb["opcode"] << 6) | (wb["fmt"] << 5) | (wb["thread"] << 4) | wb["target"]
        return (odd_parity(fields) << 1) | odd_parity(wb["tag"])

    # PACKET STAGES

    def _execute(self, f, data):
        """The WB register of a packet, with the parity carried to it from NR or CK."""
        opcode, thread = f["opcode"], f["thread"]
        arithmetic = opcode <= fp.FCMP
        wb = {"opcode": opcode, "fmt": f["fmt"], "thread": thread, "target": f["t"], "tag": f["tag"],
              "flags": 0, "cc": 0}
        if arithmetic:
            bank = self.fpr[thread]
            r = fp.execute(opcode, f["fmt"], f["rm"], bank[f["a"]], bank[f["b"]], bank[f["c"]])
            wb.update(data=r.data, flags=r.flags, cc=r.cc)
        elif opcode == OP_CKRD:
            wb["data"] = self._checkpoint_word(thread, (data >> 37) & 3, (data >> 32) & 0x1F)
        elif opcode == OP_FPRRD:
            wb["data"] = self.fpr[thread][f["a"]]
        else:
            wb["data"] = ((data >> 16) & 0xFF0000) | f["value"]  # configuration address and data

        # The answer's parity is made in CK from the register itself, so its upset is not seen
        ck = self.upsets.pop("ck", None)
        if ck and ck[0] == "answer" and not arithmetic:
            wb["data"] ^= 1 << ck[1]
        if self.carried:
            wb["carried"] = (byte_parity(wb["data"], 8), self._packet_control_parity(wb),
                             odd_parity((wb["flags"] << 2) | wb["cc"]))
        if ck and ck[0] != "answer" and arithmetic:
            field = "data" if ck[0] == "result" else ck[0]
            wb[field] ^= 1 << ck[1]
        upset = self.upsets.pop("wb", None)
        if upset:
            wb[upset[0]] ^= 1 << upset[1]
        wb["upset"] = bool(upset or ck)
        return wb

    def _write_back_bad(self, wb):
        data_parity, control_parity, status_parity = wb["carried"]
        return (data_parity != byte_parity(wb["data"], 8) or control_parity != self._packet_control_parity(wb)
                or status_parity != odd_parity((wb["flags"] << 2) | wb["cc"]))

    def _write_back(self, wb):
        """WB decodes the opcode as it stands in the WB register."""
        opcode, thread, target, data = wb["opcode"], wb["thread"], wb["target"], wb["data"]
        bad_bytes = wb["carried"][0] ^ byte_parity(data, 8) if self.carried else 0
        bad_words = [int(bad_bytes & 0xF0 != 0), int(bad_bytes & 0x0F != 0)]

        if opcode < fp.FCMP:
            bank = self.fpr[thread]
            if wb["fmt"] == fp.BINARY32:
                bank[target] = (data & 0xFFFFFFFF00000000) | (bank[target] & 0xFFFFFFFF)
                mask = 0b0001
            else:
                bank[target] = data
                mask = 0b0011
            for word in range(2 - wb["fmt"]):
                self._mark_fpr(thread, target, word, bad_words[word])
            entry = Entry(thread, wb["tag"], target, mask, data << 64, bad_words[0] | bad_words[1] << 1)
            self._allocate(entry, duty=not wb["upset"])

        answer, parity_good = data, not bad_bytes
        if opcode == OP_CFGW:
            self._config_write((data >> 16) & 0xFF, data & 0xFFFF)
            answer, parity_good = 0, True
        elif opcode == OP_CFGR:
            answer, parity_good = self._config_read((data >> 16) & 0xFF), True
        elif opcode > OP_FPRRD:
            answer, parity_good = 0, True
        return PortResult(thread, wb["tag"], answer, wb["flags"], wb["cc"], parity_good)

    # WEST STAGES

    def _transfer(self, vector, thread, reg, tag, data, parity, ctl_parity, order_conflict, order_doubt):
        """A load (slices 0 and 1 of data) or a vector result through the port register (a+1)
        and the write stage (a+2)."""
        if ctl_parity is None:
            ctl_parity = self._ctl_parity(thread, reg, 5, tag)

        # port register
        kinds = [vector] * 3
        port_upset = self.upsets.pop("port", None)
        if port_upset:
            kinds[port_upset[1]] ^= 1
        voted = vote(kinds)
        checker = VECTOR_PARITY if (voted if self.carried else kinds[0]) else LOAD_PARITY
        conflict = order_conflict and (not kinds[0] or reg < FPRS)

        natural = []
        received = byte_parity(data, 16) if kinds[0] else byte_parity(data >> 64, 8) << 8
        if (parity ^ received) & (0xFFFF if kinds[0] else 0xFF00):
            natural.append(checker)
        if ctl_parity != self._ctl_parity(thread, reg, 5, tag):
            natural.append(checker)
        if self.carried and kinds[0] != voted:
            natural.append(checker)
        if conflict and order_doubt:
            natural.append(checker)
        if self._check([checker], natural, thread, tag):
            return False

        # write stage
        if not self.carried:
            # 1.0 writes the parity as received, which the port has just found good
            parity = received if vector == kinds[0] else byte_parity(data, 16) & (0xFFFF if vector else 0xFF00)
        stage = {"kind": [kinds[0], voted], "thread": [thread] * 3, "vr": reg, "tag": tag, "data": data}
        upset = self.upsets.pop("write", None)
        if upset:
            field, bit = upset[:2]
            if field in ("kind", "thread"):
                stage[field][bit] ^= 1
            else:
                stage[field] ^= 1 << bit
        vector = stage["kind"][0]
        first = stage["thread"][0]
        owner = vote(stage["thread"]) if self.carried else first
        vr, tag, data = stage["vr"], stage["tag"], stage["data"]
        bad_bytes = parity ^ byte_parity(data, 16)

        failed = self.carried and self._write_stage_bad(stage, owner, bad_bytes, ctl_parity)
        fired = self._flags([], [UB_PARITY] if failed else [])
        bad_slices = sum(int((bad_bytes >> (12 - 4 * s)) & 0xF != 0) << s for s in range(SLICES))
        entry = Entry(owner, tag, vr, 0b1111 if vector else 0b0011, data, bad_slices, poison=failed)

        self._allocate(entry, duty=not (port_upset or upset), fired=fired)
        if not vector or vr < FPRS:
            self.fpr[first][vr % FPRS] = data >> 64
            self._mark_fpr(first, vr % FPRS, 0, (bad_bytes >> 12) & 0xF)
            self._mark_fpr(first, vr % FPRS, 1, (bad_bytes >> 8) & 0xF)
        if conflict and not order_doubt:
            self._stop_with(fired, owner, tag)
        self._completed((VECTOR_PARITY if vector else LOAD_PARITY,), None)

        # The failing transfer is written with bad control parity, and its thread is rolled back
        if fired:
            self._error(fired, owner, tag)
            return False
        return True

    def _write_stage_bad(self, stage, owner, bad_bytes, ctl_parity):
        kind, copy = stage["kind"]
        return bool(bad_bytes & (0xFFFF if kind else 0xFF00)
                    or ctl_parity != self._ctl_parity(owner, stage["vr"], 5, stage["tag"])
                    or kind != copy or stage["thread"][0] != owner)

    # COMMIT

    def _commit(self, thread, vr, mask, data):
        """C2 writes the slices in its mask. Returns the thread written."""
        check = 0
        if self.carried:
            for index in range(SLICES):
                check |= (hsiao_encode(get_slice(data, index)) >> 32) << (21 - 7 * index)
        control = [[thread, vr, mask] for _ in range(3)]
        upset = self.upsets.pop("commit", None)
        if upset:
            field, bit, copy = upset
            if field == "data":
                data ^= 1 << bit
            elif field == "check":
                check ^= 1 << bit
            else:
                control[copy][("thread", "vr", "mask").index(field)] ^= 1 << bit
        if self.carried:
            thread, vr, mask = (vote([c[i] for c in control]) for i in range(3))
        else:
            thread, vr, mask = control[0]

        # 1.0 encodes the C2 data, so every word it writes is a codeword
        for index in range(SLICES):
            if mask >> index & 1:
                word, error = get_slice(data, index), 0
                if self.carried:
                    word, error = hsiao_decode(self._macro_word(word, (check >> (21 - 7 * index)) & 0x7F))
                self.checkpoint[thread][vr] = put_slice(self.checkpoint[thread][vr], index, word)
                if error:
                    self.flipped[(thread, vr, index)] = error
                else:
                    self.flipped.pop((thread, vr, index), None)
        return thread

    @staticmethod
    def _macro_word(word, check):
        """Codeword that C2 writes, with the check bits made in C1."""
        return (check << 32) | word

    # STATE CHANGES

    def _mark_fpr(self, thread, reg, word, bad):
        if bad:
            self.fpr_bad.add((thread, reg, word))
        else:
            self.fpr_bad.discard((thread, reg, word))

    def _full(self):
        return self.ub_depth is not None and len(self.ub) >= self.ub_depth

    def _allocate(self, entry, duty=True, fired=()):
        # an upset can give an entry the tag of a live one, which is no fault of the core
        if duty and any(e.control_good and e.thread == entry.thread and e.tag == entry.tag for e in self.ub):
            raise ValueError("tag %d of thread %d is already in the update buffer" % (entry.tag, entry.thread))
        if self._full():
            self._stop_with(fired, entry.thread, entry.tag)
        self.ub.append(entry)

    def _drop_frees(self):
        """A retire dropped under a masked checker 10 frees every entry with bad control parity,
        of both threads, in its C2, where the core counts its entry free."""
        self.ub = [e for e in self.ub if e.control_good]

    def _flags(self, points, natural):
        """Flags of one item after injection and masks. Returns the unmasked checkers."""
        fired = set(natural)
        inject = self.config[INJECT]
        if inject & 0x10 and (inject & 0xF) in points:
            fired.add(inject & 0xF)
            if not inject & 0x20:
                self.config[INJECT] = inject & ~0x10
        if not fired:
            return set()

        unmasked = {k for k in fired if not self.config[CHECK_MASK] >> k & 1}
        if len(unmasked) < len(fired):
            self._count(MASKED)
        return unmasked

    def _check(self, points, natural, thread, tag):
        """Registers the flags of one item. Returns True when the item is discarded."""
        unmasked = self._flags(points, natural)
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

        self._record(bits, thread, tag)
        self._count(RECOVERIES)

        if rollback is not None:
            self.ub = [e for e in self.ub if e.thread != rollback]
        self._restore()
        self.armed = tuple(arms)
        status_thread = thread if rollback is None else rollback
        self.recoveries.append(Recovery(bits, thread, tag, rollback is not None, status_thread))

    def _record(self, bits, thread, tag):
        if not self.config[FIR] & (1 << 15):
            self.config[FIR] = bits | (1 << 15) | (thread << 16) | (tag << 24)

    def _stop_with(self, fired, thread, tag):
        """A checkstop cause found with the item's own flag: the flag is recorded, and no
        recovery starts."""
        if fired:
            self._record(sum(1 << k for k in fired), thread, tag)
        self._stop(PROTOCOL)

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
                    if used is not None and (used.bad_slices >> index & 1 or not used.control_good):
                        self._stop(UNCORRECTABLE)
        for thread in range(THREADS):
            for reg in range(FPRS):
                self.fpr[thread][reg] = self.restored_fpr(thread, reg)
        self.fpr_bad.clear()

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
            self.config[CHECK_MASK] = value & CHECK_MASK_BITS[self.release]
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

    def _checkpoint_word(self, thread, index, vr):
        word = get_slice(self.checkpoint[thread][vr], index)
        return hsiao_encode(word) ^ self.flipped.get((thread, vr, index), 0)
