#!/usr/bin/env python3
import argparse
import os
import random
import sys

# TLP TYPES AND CODES
MWR, MRD, CPL, CPLD, VDM = 0, 1, 2, 3, 4
SC, UR = 0, 1
OP_REG_WRITE, OP_REG_READ, OP_TABLE_WRITE, OP_SWAP, OP_FAILOVER, OP_RESTORE = 1, 2, 3, 4, 5, 6
OP_READ_DATA = 0x82
EVT_FAILOVER_DONE = 0x82

# REGISTERS
CONTROL, ENG_RID, HOST_RID, DB_BASE_A, DB_BASE_B, FLUSH_INTERVAL, HEARTBEAT_LIMIT = 0, 1, 2, 3, 4, 5, 6
IMAGE_SELECT, LOG_STATUS, DROP_COUNT = 7, 8, 9
EGRESS_WINDOW, INGRESS_WINDOW = 0x100, 0x120

# VECTOR STREAMS, bits 3:0 of the control word
S_CONFIG, S_HOST_A, S_HOST_B, S_FABRIC = 0, 1, 2, 3
S_FROM_A, S_FROM_B, S_TO_A, S_TO_B, S_ENGINE = 4, 5, 6, 7, 8
S_PHASE, S_EVENT, S_REPLAY, S_COMMAND, S_END = 9, 10, 11, 12, 15
F_SOP, F_EOP = 1 << 4, 1 << 5
F_NO_TAG = 1 << 8                          # tag not compared
F_SHORT = 1 << 9                           # type, length, rid, tag and status compared only
F_NO_LOWER = 1 << 10                       # lower address not compared
CMD_FAILOVER, CMD_FLUSH_UR = 1, 2

CONFIG_RID = 0xFC00
CROSSBAR_CID = 0xCB00
MASK64 = (1 << 64) - 1


def pattern(addr):
    word = (addr >> 2) & 0xFFFFFFFF
    return ((word * 0x9E3779B1) & 0xFFFFFFFF) ^ ((addr >> 32) & 0xFFFFFFFF)


def put(value, lsb, width, field):
    return value | ((field & ((1 << width) - 1)) << lsb)


def get(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


class Tlp:
    def __init__(self, hdr, payload=None):
        self.hdr = hdr
        self.payload = list(payload or [])

    kind = property(lambda self: get(self.hdr, 0, 3))
    length = property(lambda self: get(self.hdr, 8, 7))
    rid = property(lambda self: get(self.hdr, 16, 16))
    tag = property(lambda self: get(self.hdr, 32, 10))
    addr = property(lambda self: get(self.hdr, 64, 64))

    def with_field(self, lsb, width, value):
        hdr = self.hdr & ~(((1 << width) - 1) << lsb)
        return Tlp(put(hdr, lsb, width, value), self.payload)

    def beats(self):
        out = [self.hdr]
        for first in range(0, len(self.payload), 8):
            beat = 0
            for i, dw in enumerate(self.payload[first:first + 8]):
                beat |= dw << (32 * i)
            out.append(beat)
        return out

    def __eq__(self, other):
        return self.hdr == other.hdr and self.payload == other.payload

    def __repr__(self):
        return "Tlp(%032x, %d DW)" % (self.hdr, len(self.payload))


def request(kind, length, rid, tag, addr, payload=None):
    hdr = 0
    hdr = put(hdr, 0, 3, kind)
    hdr = put(hdr, 8, 7, length)
    hdr = put(hdr, 16, 16, rid)
    hdr = put(hdr, 32, 10, tag)
    hdr = put(hdr, 42, 4, 0xF if length > 0 else 0)
    hdr = put(hdr, 46, 4, 0xF if length > 1 else 0)
    hdr = put(hdr, 64, 64, addr)
    return Tlp(hdr, payload)


def completion(length, rid, tag, status, byte_count, lower_addr, cid, payload=None):
    hdr = 0
    hdr = put(hdr, 0, 3, CPLD if length else CPL)
    hdr = put(hdr, 8, 7, length)
    hdr = put(hdr, 16, 16, rid)
    hdr = put(hdr, 32, 10, tag)
    hdr = put(hdr, 50, 3, status)
    hdr = put(hdr, 64, 12, byte_count)
    hdr = put(hdr, 76, 7, lower_addr)
    hdr = put(hdr, 83, 16, cid)
    return Tlp(hdr, payload)


def message(op, engine, cfg_addr, tag, value=None, dest=0, rid=CONFIG_RID):
    hdr = 0
    hdr = put(hdr, 0, 3, VDM)
    hdr = put(hdr, 8, 7, 2 if value is not None else 0)
    hdr = put(hdr, 16, 16, rid)
    hdr = put(hdr, 32, 10, tag)
    hdr = put(hdr, 64, 8, op)
    hdr = put(hdr, 72, 8, engine)
    hdr = put(hdr, 80, 16, cfg_addr)
    hdr = put(hdr, 96, 16, dest)
    payload = [value & 0xFFFFFFFF, value >> 32] if value is not None else []
    return Tlp(hdr, payload)


def split_completion(req_rid, req_tag, addr, length, chunk, cid):
    """Completions that a completer of the bench returns for a read, data from pattern()."""
    out = []
    done = 0
    while done < length:
        size = min(chunk, length - done)
        data = [pattern(addr + 4 * (done + i)) for i in range(size)]
        out.append(completion(size, req_rid, req_tag, SC, 4 * (length - done), (addr + 4 * done) & 0x7F, cid, data))
        done += size
    return out


def window_hit(window, addr):
    size = window & 0x3F
    base = window & ~((1 << 18) - 1) & MASK64
    return bool(window & 0x40) and 18 <= size <= 47 and (addr >> size) == (base >> size)


class Engine:
    """Functional model of the engine as seen at its ports."""

    def __init__(self):
        self.regs = {CONTROL: 0x6, ENG_RID: 0, HOST_RID: 0, DB_BASE_A: 0, DB_BASE_B: 0,
                     FLUSH_INTERVAL: 1024, HEARTBEAT_LIMIT: 65536}
        self.egress_window = [[0] * 8 for _ in range(2)]
        self.ingress_window = [[0] * 8 for _ in range(2)]
        self.lut = {}                       # (side, direction, image, index)
        self.rid_table = {}                 # (side, image, index)
        self.doorbell = {}                  # (side, index)
        self.egress_image = [0, 0]
        self.ingress_image = [0, 0]
        self.doorbell_target = [0, 1]
        self.drop_count = 0
        self.active = 0
        self.new_log()

    # CONFIGURATION
    engine_rid = property(lambda self: self.regs[ENG_RID] & 0xFFFF)
    replay_rid = property(lambda self: (self.regs[ENG_RID] >> 16) & 0xFFFF)
    engine_id = property(lambda self: (self.regs[ENG_RID] >> 32) & 0xFF)

    def host_rid(self, side):
        return (self.regs[HOST_RID] >> (16 * side)) & 0xFFFF

    def image_select(self):
        return (self.egress_image[0] | self.ingress_image[0] << 1 | self.egress_image[1] << 2
                | self.ingress_image[1] << 3 | self.doorbell_target[0] << 4 | self.doorbell_target[1] << 5)

    def read_register(self, addr):
        if addr in (CONTROL, ENG_RID, HOST_RID, DB_BASE_A, DB_BASE_B, FLUSH_INTERVAL, HEARTBEAT_LIMIT):
            return self.regs[addr]
        if addr == IMAGE_SELECT:
            return self.image_select()
        if addr == DROP_COUNT:
            return self.drop_count
        if addr == LOG_STATUS:
            return (self.wp & 0x7FF) | (self.retire() & 0x7FF) << 16
        if EGRESS_WINDOW <= addr < EGRESS_WINDOW + 16:
            return self.egress_window[(addr - EGRESS_WINDOW) // 8][addr % 8]
        if INGRESS_WINDOW <= addr < INGRESS_WINDOW + 16:
            return self.ingress_window[(addr - INGRESS_WINDOW) // 8][addr % 8]
        return 0

    def write_register(self, addr, value):
        masks = {ENG_RID: (1 << 40) - 1, HOST_RID: 0xFFFFFFFF, DB_BASE_A: MASK64, DB_BASE_B: MASK64,
                 FLUSH_INTERVAL: 0xFFFF, HEARTBEAT_LIMIT: 0xFFFFFF}
        if addr == CONTROL:
            self.regs[CONTROL] = (self.regs[CONTROL] & 0x7) | (value & 0x8)
        elif addr in masks:
            self.regs[addr] = value & masks[addr]
        elif addr == DROP_COUNT:
            self.drop_count = 0
        elif EGRESS_WINDOW <= addr < EGRESS_WINDOW + 16:
            self.egress_window[(addr - EGRESS_WINDOW) // 8][addr % 8] = value
        elif INGRESS_WINDOW <= addr < INGRESS_WINDOW + 16:
            self.ingress_window[(addr - INGRESS_WINDOW) // 8][addr % 8] = value

    def write_table(self, cfg_addr, value):
        table, side = cfg_addr >> 14, (cfg_addr >> 13) & 1
        direction, image, index = (cfg_addr >> 12) & 1, (cfg_addr >> 11) & 1, cfg_addr & 0x1FF
        if table == 0:
            self.lut[(side, direction, image, index)] = value
        elif table == 1:
            self.rid_table[(side, image, index & 0xFF)] = value & 0x1FFFF
        elif table == 2:
            self.doorbell[(side, index & 63)] = value & 0xFFFFFFF

    def configure(self, msg):
        """Apply one configuration VDM; returns the READ_DATA answer of a register read."""
        op, engine, cfg_addr = get(msg.hdr, 64, 8), get(msg.hdr, 72, 8), get(msg.hdr, 80, 16)
        value = msg.payload[0] | msg.payload[1] << 32 if len(msg.payload) >= 2 else 0
        if engine != self.engine_id:
            self.drop_count += 1
            return None
        if op == OP_REG_WRITE:
            self.write_register(cfg_addr, value)
        elif op == OP_TABLE_WRITE:
            self.write_table(cfg_addr, value)
        elif op == OP_SWAP:
            for side in (0, 1):
                if cfg_addr >> side & 1:
                    self.egress_image[side] ^= cfg_addr >> 2 & 1
                    self.ingress_image[side] ^= cfg_addr >> 3 & 1
        elif op == OP_REG_READ:
            answer = message(OP_READ_DATA, self.engine_id, cfg_addr, msg.tag, self.read_register(cfg_addr),
                             dest=msg.rid, rid=self.engine_rid)
            return answer
        return None

    # TRANSLATION
    def lookup(self, windows, addr):
        for w in range(8):
            if window_hit(windows[w], addr):
                return w
        return None

    def egress(self, side, tlp):
        """('fwd', tlp, dest), ('drop',) or ('ur', completion) for a TLP from a host."""
        if tlp.kind not in (MWR, MRD):
            self.drop_count += 1
            return ('drop',)
        bad = ('ur', completion(0, tlp.rid, tlp.tag, UR, 0, 0, 0)) if tlp.kind == MRD else ('drop',)
        w = self.lookup(self.egress_window[side], tlp.addr)
        if w is None:
            return self.count(bad)
        size = self.egress_window[side][w] & 0x3F
        image = self.egress_image[side]
        entry = self.lut.get((side, 0, image, w * 64 + ((tlp.addr >> (size - 6)) & 63)), 0)
        rid_entry = self.rid_table.get((side, image, tlp.rid & 0xFF), 0)
        if not entry & 1 or not rid_entry >> 16 & 1:
            return self.count(bad)
        keep = (1 << (size - 6)) - 1
        addr = (entry & ~0xFFF & ~keep & MASK64) | (tlp.addr & keep)
        out = tlp.with_field(64, 64, addr).with_field(16, 16, rid_entry & 0xFFFF)
        return ('fwd', out, (entry >> 1) & 0xF)

    def count(self, result):
        if result[0] == 'drop':
            self.drop_count += 1
        return result

    def ingress(self, tlp):
        """('fwd', side, tlp), ('drop',), ('ur', completion) or ('flush', side, completion) for a fabric request."""
        ur = ('ur', completion(0, tlp.rid, tlp.tag, UR, 0, 0, self.engine_rid))
        for side in (0, 1):
            w = self.lookup(self.ingress_window[side], tlp.addr)
            if w is not None:
                break
        else:
            return ur if tlp.kind == MRD else ('drop',)
        window = self.ingress_window[side][w]
        if window >> 7 & 1:
            target = self.doorbell_target[side]
            offset = tlp.addr - (window & ~((1 << 18) - 1) & MASK64)
            bell = self.doorbell.get((target, (offset >> 2) & 63), 0)
            if tlp.kind == MRD:
                return ur
            if not bell >> 27 & 1:
                return ('drop',)
            base = self.regs[DB_BASE_B if target else DB_BASE_A]
            out = tlp.with_field(64, 64, (base + 4 * (bell & 0x7FFFFFF)) & MASK64).with_field(16, 16, self.host_rid(target))
            return ('fwd', target, out)
        if tlp.kind == MRD and tlp.length == 0:
            return ('flush', side, completion(0, tlp.rid, tlp.tag, SC, 0, 0, self.engine_rid))
        size = window & 0x3F
        entry = self.lut.get((side, 1, self.ingress_image[side], w * 64 + ((tlp.addr >> (size - 6)) & 63)), 0)
        if not entry & 1:
            return ur if tlp.kind == MRD else ('drop',)
        keep = (1 << (size - 6)) - 1
        addr = (entry & ~0xFFF & ~keep & MASK64) | (tlp.addr & keep)
        return ('fwd', side, tlp.with_field(64, 64, addr).with_field(16, 16, self.host_rid(side)))

    def host_completion(self, request, host_cpl):
        """A host's completion for a fabric read leaves with the requester's rid and tag and cid ENG_RID."""
        out = host_cpl.with_field(16, 16, request.rid).with_field(32, 10, request.tag)
        return out.with_field(83, 16, self.engine_rid)

    # REPLAY LOG
    def new_log(self):
        self.log = []
        self.log_dest = []
        self.wp = 0
        self.covered = {}
        self.newest = {}
        self.retire_pointer = 0

    def log_write(self, tlp, dest):
        """A write to a fully covered destination moves its covered value up to the write itself."""
        if self.newest.get(dest, -1) < self.covered.get(dest, 0):
            self.covered[dest] = self.wp
        self.newest[dest] = self.wp
        self.log.append(tlp)
        self.log_dest.append(dest)
        self.wp += 1

    def flush_completed(self, dest, wp_at_issue, status):
        if status == SC:
            self.covered[dest] = max(self.covered.get(dest, 0), wp_at_issue)
        self.retire_pointer = max(self.retire_pointer, self.retire())

    def retire(self):
        value = self.wp
        for dest, seq in self.newest.items():
            cover = self.covered.get(dest, 0)
            if seq >= cover:
                value = min(value, cover)
        return max(value, self.retire_pointer)

    def failover(self, failed):
        start = self.retire()
        replay = [t.with_field(16, 16, self.replay_rid) for t in self.log[start:]]
        standby = 1 - failed
        self.egress_image[standby] ^= 1
        self.ingress_image[standby] ^= 1
        self.doorbell_target[failed] = standby
        self.regs[CONTROL] = (self.regs[CONTROL] & 0x8) | standby | 1 << (1 + standby)
        self.active = standby
        self.new_log()
        return replay


# VECTOR FILES

class CaseFile:
    def __init__(self, name, note):
        self.name = name
        self.lines = ["// made by model/ntb_ref.py --out DIR: %s" % note]

    def record(self, stream, beat, flags=0):
        self.lines.append("%04x%064x" % (stream | flags, beat & ((1 << 256) - 1)))

    def tlp(self, stream, tlp, flags=0):
        beats = tlp.beats()
        for i, beat in enumerate(beats):
            bits = (F_SOP if i == 0 else 0) | (F_EOP if i == len(beats) - 1 else 0)
            self.record(stream, beat, flags | bits)

    def phase(self, number):
        self.record(S_PHASE, number)

    def command(self, code, arg=0):
        self.record(S_COMMAND, code | arg << 8)

    def event(self, msg):
        self.record(S_EVENT, msg)

    def write(self, directory):
        self.record(S_END, 0)
        with open(os.path.join(directory, self.name), "w") as out:
            out.write("\n".join(self.lines) + "\n")


class Builder:
    """Drives the model and writes the stimulus with the outputs that it predicts."""

    def __init__(self, case, seed):
        self.case = case
        self.rng = random.Random(seed)
        self.engine = Engine()
        self.cfg_tag = 0
        self.fabric_tag = 0
        self.host_tag = [0, 0]

    def config(self, op, cfg_addr, value=None, engine=None):
        msg = message(op, self.engine.engine_id if engine is None else engine, cfg_addr, self.cfg_tag, value)
        self.cfg_tag = (self.cfg_tag + 1) % 1024
        self.case.tlp(S_CONFIG, msg)
        answer = self.engine.configure(msg)
        if answer is not None:
            self.case.tlp(S_ENGINE, answer)

    def reg(self, addr, value):
        self.config(OP_REG_WRITE, addr, value)

    def table(self, table, side, direction, image, index, value):
        self.config(OP_TABLE_WRITE, table << 14 | side << 13 | direction << 12 | image << 11 | index, value)

    def payload(self, length):
        return [self.rng.getrandbits(32) for _ in range(length)]

    # egress: from a host to the fabric
    def host_write(self, side, addr, length, rid_index):
        tlp = request(MWR, length, 0x0A00 + (side << 8) + rid_index, 0, addr, self.payload(length))
        self.case.tlp(S_HOST_A + side, tlp)
        result = self.engine.egress(side, tlp)
        if result[0] == 'fwd':
            self.case.tlp(S_FROM_A + side, result[1])
            if side == self.engine.active:
                self.engine.log_write(result[1], result[2])
        return result

    def host_read(self, side, addr, length, rid_index):
        tag = self.host_tag[side]
        self.host_tag[side] += 1
        tlp = request(MRD, length, 0x0A00 + (side << 8) + rid_index, tag, addr)
        self.case.tlp(S_HOST_A + side, tlp)
        result = self.engine.egress(side, tlp)
        if result[0] == 'ur':
            self.case.tlp(S_TO_A + side, result[1], F_SHORT)
            return result
        out = result[1]
        self.case.tlp(S_FROM_A + side, out, F_NO_TAG)
        for cpl in split_completion(tlp.rid, tag, out.addr, length, 32, CROSSBAR_CID):
            self.case.tlp(S_TO_A + side, cpl)
        if side == self.engine.active:
            self.engine.flush_completed(result[2], self.engine.wp, SC)
        return result

    def host_message(self, side):
        tlp = message(0x7E, 0, 0, 0, rid=0x0A00 + (side << 8))
        self.case.tlp(S_HOST_A + side, tlp)
        self.engine.egress(side, tlp)

    # ingress: from the fabric to a host
    def fabric_request(self, kind, addr, length):
        tag = self.fabric_tag % 1024
        rid = 0xF800 + self.fabric_tag // 1024
        self.fabric_tag += 1
        tlp = request(kind, length, rid, 0 if kind == MWR else tag,
                      addr, self.payload(length) if kind == MWR else None)
        self.case.tlp(S_FABRIC, tlp)
        result = self.engine.ingress(tlp)
        if result[0] == 'ur':
            self.case.tlp(S_ENGINE, result[1], F_SHORT)
        elif result[0] == 'flush':
            self.case.tlp(S_ENGINE, result[2], F_NO_LOWER)
        elif result[0] == 'fwd':
            side, out = result[1], result[2]
            self.case.tlp(S_TO_A + side, out, F_NO_TAG if kind == MRD else 0)
            if kind == MRD:
                for cpl in split_completion(out.rid, 0, out.addr, length, 16, 0xC000 + side):
                    self.case.tlp(S_FROM_A + side, self.engine.host_completion(tlp, cpl))
        return result


def program(b, rng):
    """Tables of their own for the vector cases, unlike the ones that the bench programs."""
    e = b.engine
    b.config(OP_REG_WRITE, ENG_RID, 0x07 << 32 | 0xD0FF << 16 | 0xD000, engine=0)
    b.reg(HOST_RID, 0x0B20 << 16 | 0x0A10)
    b.reg(DB_BASE_A, 0x0000_00E0_0000_0000)
    b.reg(DB_BASE_B, 0x0000_00E8_0000_0000)
    egress = [[(0x0000_0100_0000_0000, 32), (0x0000_0100_0000_0000, 40), (0x0000_0080_0040_0000, 22)],
              [(0x0000_0200_0000_0000, 36), (0x0000_0210_0000_0000, 18)]]
    for side in (0, 1):
        for w in range(8):
            base, size = egress[side][w] if w < len(egress[side]) else (0, 0)
            b.reg(EGRESS_WINDOW + 8 * side + w, base | 0x40 | size if size else 0)
        ingress = [(0x0000_0300_0000_0000 + side * 0x10_0000_0000, 26, 0),
                   (0x0000_0380_0000_0000 + side * 0x10_0000_0000, 20, 1)]
        for w in range(8):
            base, size, bell = ingress[w] if w < len(ingress) else (0, 0, 0)
            b.reg(INGRESS_WINDOW + 8 * side + w, base | bell << 7 | 0x40 | size if size else 0)
        for image in (0, 1):
            for index in range(4):
                b.table(1, side, 0, image, index, 1 << 16 | (0x3000 + side * 0x100 + image * 0x80 + index))
            for w, (base, size) in enumerate(egress[side]):
                for segment in (0, 1, 5):
                    dest = (side * 5 + segment + image * 3 + w) & 15
                    shift = size - 6
                    value = (0x0000_4000_0000_0000 | dest << 40 | image << 39 | side << 38 | w << 36
                             | (segment + 2) << shift)
                    b.table(0, side, 0, image, w * 64 + segment, value | dest << 1 | 1)
            for segment in (0, 2):
                b.table(0, side, 1, image, segment,
                        (0x0000_0000_4000_0000 + side * 0x0800_0000 + image * 0x0400_0000 + (segment + 1 << 20)) | 1)
        for index in (0, 1, 3):
            b.table(2, side, 0, 0, index, 1 << 27 | (0x200 + side * 0x10 + index))
    reads = [CONTROL, ENG_RID, HOST_RID, IMAGE_SELECT, EGRESS_WINDOW + 1, INGRESS_WINDOW + 9, 0x0AB]
    for addr in reads:
        b.config(OP_REG_READ, addr)


def case_translate(directory, seed):
    rng = random.Random(seed)
    case = CaseFile("translate.hex", "translation, UR and doorbell cases, seed %d" % seed)
    b = Builder(case, seed)
    program(b, rng)
    case.phase(1)

    # egress: windows, the lowest one winning, segments, invalid entries and unknown requester IDs
    addrs_a = [0x0000_0100_0000_0040, 0x0000_0100_0400_0100, 0x0000_0100_1400_0080, 0x0000_0100_4000_0000,
               0x0000_0101_0000_0040, 0x0000_0114_0000_0200, 0x0000_0080_0040_0400, 0x0000_0080_0041_4000,
               0x0000_0080_0048_0000, 0x0000_0700_0000_0000, 0x0000_0100_0800_0000]
    for i, addr in enumerate(addrs_a):
        b.host_write(0, addr, rng.randint(1, 64), i % 4)
    b.host_write(0, addrs_a[0] + 0x200, 8, 9)
    b.host_message(0)
    for addr in (0x0000_0200_0000_0100, 0x0000_0201_4000_0000, 0x0000_0210_0000_0400, 0x0000_0210_0000_5000,
                 0x0000_0210_0001_4000, 0x0000_0200_8000_0000):
        b.host_write(1, addr, rng.randint(1, 64), rng.randint(0, 3))
    case.phase(2)
    for addr, length in ((0x0000_0100_0000_0800, 4), (0x0000_0101_0000_0100, 40), (0x0000_0080_0048_0040, 2),
                         (0x0000_0700_0000_0000, 1)):
        b.host_read(0, addr, length, 1)
    for addr, length in ((0x0000_0210_0000_1200, 16), (0x0000_0201_4000_0000, 3)):
        b.host_read(1, addr, length, 2)
    case.phase(3)
    b.config(OP_REG_READ, DROP_COUNT)
    case.phase(4)

    # ingress: windows of both sides, UR answers, doorbells and zero-length reads
    for side in (0, 1):
        base = 0x0000_0300_0000_0000 + side * 0x10_0000_0000
        bells = 0x0000_0380_0000_0000 + side * 0x10_0000_0000
        b.fabric_request(MWR, base + 0x40, rng.randint(1, 64))
        b.fabric_request(MWR, base + (2 << 20) + 0x100, rng.randint(1, 64))
        b.fabric_request(MWR, base + (1 << 20), 4)
        b.fabric_request(MRD, base + 0x800, 12)
        b.fabric_request(MRD, base + (2 << 20) + 0x40, 40)
        b.fabric_request(MRD, base + (3 << 20), 2)
        b.fabric_request(MWR, bells + 4, 1)
        b.fabric_request(MWR, bells + 12, 1)
        b.fabric_request(MWR, bells + 8, 1)
        b.fabric_request(MRD, bells + 4, 1)
        b.fabric_request(MRD, base + 0x80, 0)
    b.fabric_request(MWR, 0x0000_0500_0000_0000, 4)
    b.fabric_request(MRD, 0x0000_0500_0000_0000, 4)
    b.fabric_request(MRD, 0x0000_0500_0000_0000, 0)
    case.phase(5)
    case.write(directory)
    return b


def case_replay(directory, seed):
    rng = random.Random(seed)
    case = CaseFile("replay.hex", "replay log contents at failover with per-destination retire, seed %d" % seed)
    b = Builder(case, seed)
    program(b, rng)
    case.command(CMD_FLUSH_UR)
    case.phase(1)

    # writes to four destinations; reads prove some of them; the rest is replayed
    first = [0x0000_0100_0000_0000, 0x0000_0100_0400_0000, 0x0000_0080_0040_0000, 0x0000_0100_1400_0000]
    for i, addr in enumerate(first):
        b.host_write(0, addr + 0x100 * i, rng.randint(1, 64), i % 4)
    case.phase(2)
    b.host_read(0, first[1] + 0x40, 2, 0)
    case.phase(3)
    b.host_read(0, first[0] + 0x80, 1, 1)
    b.host_read(0, first[2] + 0x80, 1, 1)
    b.host_read(0, first[3] + 0x80, 3, 1)
    case.phase(4)
    for i in range(3):
        b.host_write(0, first[i % 2] + 0x1000 + 0x100 * i, rng.randint(1, 64), i % 4)
    b.host_write(0, first[3] + 0x2000, 8, 0)
    case.phase(5)
    b.host_read(0, first[0] + 0xC0, 1, 2)
    case.phase(6)

    replay = b.engine.failover(0)
    case.command(CMD_FAILOVER, 0)
    for tlp in replay:
        case.tlp(S_REPLAY, tlp)
    case.event(EVT_FAILOVER_DONE << 56 | b.engine.engine_id << 48 | len(replay) << 8 | 0)
    case.phase(7)
    b.config(OP_REG_READ, IMAGE_SELECT)
    case.phase(8)
    case.write(directory)
    return b, replay


# SELF TEST

def self_test():
    e = Engine()
    e.configure(message(OP_REG_WRITE, 0, ENG_RID, 0, 0x05 << 32 | 0xAAAA << 16 | 0xE000))
    assert e.engine_id == 5 and e.replay_rid == 0xAAAA

    # a 1 GiB window at 0x10_0000_0000: segment 5 of 64 is 16 MiB wide
    e.configure(message(OP_REG_WRITE, 5, EGRESS_WINDOW + 2, 0, 0x0000_0010_0000_0000 | 0x40 | 30))
    e.configure(message(OP_TABLE_WRITE, 5, 0 << 14 | 0 << 13 | 2 * 64 + 5, 0, 0x0000_7777_0000_0000 | 3 << 1 | 1))
    e.configure(message(OP_TABLE_WRITE, 5, 1 << 14 | 0x12, 0, 1 << 16 | 0x4321))
    result = e.egress(0, request(MWR, 1, 0x0112, 0, 0x0000_0010_0512_3458, [1]))
    assert result[0] == 'fwd' and result[2] == 3
    assert result[1].addr == 0x0000_7777_0012_3458, hex(result[1].addr)
    assert result[1].rid == 0x4321

    # a lower window that also matches wins; its empty entry turns a read into UR and drops a write
    e.configure(message(OP_REG_WRITE, 5, EGRESS_WINDOW + 1, 0, 0x0000_0010_0000_0000 | 0x40 | 34))
    assert e.egress(0, request(MRD, 4, 0x0112, 9, 0x0000_0010_0512_3458))[0] == 'ur'
    assert e.egress(0, request(MWR, 1, 0x0112, 0, 0x0000_0010_0512_3458, [1]))[0] == 'drop'
    assert e.drop_count == 1

    # retire: a read to destination 2 proves nothing about destination 1
    e.log_write(request(MWR, 1, 0, 0, 0x100, [1]), 1)
    e.log_write(request(MWR, 1, 0, 0, 0x200, [2]), 2)
    e.flush_completed(2, e.wp, SC)
    assert e.retire() == 0
    e.flush_completed(1, 1, SC)
    assert e.retire() == 2

    # a write to a covered destination starts its covered value at itself; a failed flush covers nothing
    e.log_write(request(MWR, 1, 0, 0, 0x300, [3]), 1)
    assert e.covered[1] == 2 and e.retire() == 2
    e.flush_completed(1, 3, UR)
    assert e.retire() == 2
    replay = e.failover(0)
    assert len(replay) == 1 and replay[0].addr == 0x300 and replay[0].rid == 0xAAAA
    assert e.egress_image == [0, 1] and e.doorbell_target == [1, 1]

    # doorbell: offset 0x18 is doorbell 6 of the target's table
    e.configure(message(OP_REG_WRITE, 5, INGRESS_WINDOW + 8, 0, 0x0000_0050_0000_0000 | 0x80 | 0x40 | 18))
    e.configure(message(OP_REG_WRITE, 5, DB_BASE_B, 0, 0x0000_00F8_0000_0000))
    e.configure(message(OP_REG_WRITE, 5, HOST_RID, 0, 0x0200 << 16 | 0x0100))
    e.configure(message(OP_TABLE_WRITE, 5, 2 << 14 | 1 << 13 | 6, 0, 1 << 27 | 0x40))
    kind, side, out = e.ingress(request(MWR, 1, 0xF000, 0, 0x0000_0050_0000_0018, [7]))
    assert (kind, side, out.addr, out.rid) == ('fwd', 1, 0x0000_00F8_0000_0100, 0x0200)

    # completion data and splitting
    parts = split_completion(0x1234, 7, 0x1000, 40, 32, CROSSBAR_CID)
    assert [p.length for p in parts] == [32, 8] and get(parts[1].hdr, 64, 12) == 32
    assert get(parts[1].hdr, 76, 7) == 0x00 and parts[0].payload[1] == pattern(0x1004)
    print("self-test passed")


def main():
    parser = argparse.ArgumentParser(description="Reference model of the failover engine and its test vectors.")
    parser.add_argument("--out", help="directory for the vector files")
    parser.add_argument("--seed", type=int, default=7)
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        self_test()
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        case_translate(args.out, args.seed)
        case_replay(args.out, args.seed + 1)
        print("vectors written to %s" % args.out)
    if not args.self_test and not args.out:
        parser.print_help()
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
