#!/usr/bin/env python3
"""Architectural reference model of Churchill-CCX."""

import argparse
import copy
import heapq
import os
import random
import sys

CLUSTERS = 8
MEMORY_WORDS = 65536
MEMORY_BYTES = MEMORY_WORDS * 4
INDEXES = 1024

# The bench memory also answers at MIRROR_BASE, decoding only its low address bits there, so that code and
# loads reach addresses whose high tag bits are set. The cache holds a mirrored line apart from its original.
MIRROR_BASE = 0x7FFC0000
WINDOW_BASE = 0xFFFF0000
MASK32 = 0xFFFFFFFF
MASK64 = (1 << 64) - 1

# Router packet opcodes
PKT_THREAD_START = 1
PKT_THREAD_STOP = 2
PKT_SET_READ_ONLY = 3
PKT_ICACHE_INVALIDATE = 4
PKT_LINE_FLUSH = 5
PKT_CACHE_FLUSH = 6

# Event packet kinds
EVP_HALT = 1
EVP_READ_ERROR = 2
EVP_WRITE_ERROR = 3
EVP_UNKNOWN = 4
EVP_INVALIDATE_DONE = 5

# Halt causes
CAUSE_ECALL = 0
CAUSE_EBREAK = 1
CAUSE_ILLEGAL = 2
CAUSE_MISALIGNED = 3
CAUSE_STORE_READ_ONLY = 4
CAUSE_MEM_ERROR = 5

# Bench actions in the packet file
ACTION_CORE_RESET = 1
ACTION_MEM_RESET = 2
ACTION_PHASE_START = 3
ACTION_PHASE_END = 4

# Error list flags
ERROR_READ = 1
ERROR_WRITE = 2
ERROR_READ_ONCE = 8

CYCLE_LIMIT = 400000


class CaseError(Exception):
    """The case depends on timing or leaves the architecture's defined behaviour."""


def word_index(address):
    return (address & (MEMORY_BYTES - 1)) >> 2


def mirrored(address):
    return MIRROR_BASE <= address < MIRROR_BASE + MEMORY_BYTES


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def halt_packet(cluster, thread, cause, value):
    return (EVP_HALT << 60) | (cluster << 57) | (thread << 54) | (cause << 50) | (value & MASK32)


def event_packet(kind, value, opcode=0):
    return (kind << 60) | (opcode << 56) | value


# Packet builders, shared with the case generator

def thread_start(cluster, thread, pc):
    return (PKT_THREAD_START << 60) | (cluster << 57) | (thread << 54) | (pc & MASK32)


def thread_stop(cluster, thread):
    return (PKT_THREAD_STOP << 60) | (cluster << 57) | (thread << 54)


def set_read_only(base_line, limit_line):
    return (PKT_SET_READ_ONLY << 60) | (base_line << 32) | limit_line


def icache_invalidate():
    return PKT_ICACHE_INVALIDATE << 60


def line_flush(address):
    return (PKT_LINE_FLUSH << 60) | (address & MASK32)


def cache_flush():
    return PKT_CACHE_FLUSH << 60


# Instruction decode

class Instruction:
    __slots__ = ("kind", "name", "rd", "rs1", "rs2", "imm", "reads")

    def __init__(self, kind, name, rd=0, rs1=0, rs2=0, imm=0, reads=()):
        self.kind = kind
        self.name = name
        self.rd = rd
        self.rs1 = rs1
        self.rs2 = rs2
        self.imm = imm
        self.reads = tuple(r for r in reads if r != 0)


ILLEGAL = Instruction("illegal", "illegal")

BRANCH_NAMES = {0: "beq", 1: "bne", 4: "blt", 5: "bge", 6: "bltu", 7: "bgeu"}
LOAD_NAMES = {0: "lb", 1: "lh", 2: "lw", 4: "lbu", 5: "lhu"}
STORE_NAMES = {0: "sb", 1: "sh", 2: "sw"}
IMMEDIATE_NAMES = {0: "addi", 2: "slti", 3: "sltiu", 4: "xori", 6: "ori", 7: "andi"}
REGISTER_NAMES = {
    (0, 0): "add", (0, 0x20): "sub", (1, 0): "sll", (2, 0): "slt", (3, 0): "sltu",
    (4, 0): "xor", (5, 0): "srl", (5, 0x20): "sra", (6, 0): "or", (7, 0): "and",
}


def decode(word):
    opcode = word & 0x7F
    rd = (word >> 7) & 31
    funct3 = (word >> 12) & 7
    rs1 = (word >> 15) & 31
    rs2 = (word >> 20) & 31
    funct7 = word >> 25
    imm_i = sign_extend(word >> 20, 12)

    if opcode == 0x37:
        return Instruction("alu", "lui", rd=rd, imm=word & 0xFFFFF000)
    if opcode == 0x17:
        return Instruction("alu", "auipc", rd=rd, imm=word & 0xFFFFF000)
    if opcode == 0x6F:
        imm = (((word >> 31) << 20) | (((word >> 12) & 0xFF) << 12)
               | (((word >> 20) & 1) << 11) | (((word >> 21) & 0x3FF) << 1))
        return Instruction("jal", "jal", rd=rd, imm=sign_extend(imm, 21))
    if opcode == 0x67:
        if funct3 != 0:
            return ILLEGAL
        return Instruction("jalr", "jalr", rd=rd, rs1=rs1, imm=imm_i, reads=(rs1,))
    if opcode == 0x63:
        if funct3 not in BRANCH_NAMES:
            return ILLEGAL
        imm = (((word >> 31) << 12) | (((word >> 7) & 1) << 11)
               | (((word >> 25) & 0x3F) << 5) | (((word >> 8) & 0xF) << 1))
        return Instruction("branch", BRANCH_NAMES[funct3], rs1=rs1, rs2=rs2,
                           imm=sign_extend(imm, 13), reads=(rs1, rs2))
    if opcode == 0x03:
        if funct3 not in LOAD_NAMES:
            return ILLEGAL
        return Instruction("load", LOAD_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i, reads=(rs1,))
    if opcode == 0x23:
        if funct3 not in STORE_NAMES:
            return ILLEGAL
        imm = sign_extend((funct7 << 5) | rd, 12)
        return Instruction("store", STORE_NAMES[funct3], rs1=rs1, rs2=rs2, imm=imm, reads=(rs1, rs2))
    if opcode == 0x13:
        if funct3 == 1:
            if funct7 != 0:
                return ILLEGAL
            return Instruction("alu", "slli", rd=rd, rs1=rs1, imm=rs2, reads=(rs1,))
        if funct3 == 5:
            if funct7 == 0:
                return Instruction("alu", "srli", rd=rd, rs1=rs1, imm=rs2, reads=(rs1,))
            if funct7 == 0x20:
                return Instruction("alu", "srai", rd=rd, rs1=rs1, imm=rs2, reads=(rs1,))
            return ILLEGAL
        return Instruction("alu", IMMEDIATE_NAMES[funct3], rd=rd, rs1=rs1, imm=imm_i, reads=(rs1,))
    if opcode == 0x33:
        name = REGISTER_NAMES.get((funct3, funct7))
        if name is None:
            return ILLEGAL
        return Instruction("alu", name, rd=rd, rs1=rs1, rs2=rs2, reads=(rs1, rs2))
    if opcode == 0x0F:
        if funct3 != 0:
            return ILLEGAL
        return Instruction("fence", "fence")
    if opcode == 0x73:
        if word == 0x00000073:
            return Instruction("ecall", "ecall")
        if word == 0x00100073:
            return Instruction("ebreak", "ebreak")
    return ILLEGAL


DECODED = {}


def decode_cached(word):
    instruction = DECODED.get(word)
    if instruction is None:
        instruction = decode(word)
        DECODED[word] = instruction
    return instruction


def alu(name, a, b):
    if name in ("add", "addi"):
        return (a + b) & MASK32
    if name == "sub":
        return (a - b) & MASK32
    if name in ("xor", "xori"):
        return (a ^ b) & MASK32
    if name in ("or", "ori"):
        return (a | b) & MASK32
    if name in ("and", "andi"):
        return (a & b) & MASK32
    if name in ("sll", "slli"):
        return (a << (b & 31)) & MASK32
    if name in ("srl", "srli"):
        return (a & MASK32) >> (b & 31)
    if name in ("sra", "srai"):
        return (sign_extend(a, 32) >> (b & 31)) & MASK32
    if name in ("slt", "slti"):
        return int(sign_extend(a, 32) < sign_extend(b, 32))
    if name in ("sltu", "sltiu"):
        return int((a & MASK32) < (b & MASK32))
    raise ValueError(name)


def branch_taken(name, a, b):
    if name == "beq":
        return a == b
    if name == "bne":
        return a != b
    if name == "blt":
        return sign_extend(a, 32) < sign_extend(b, 32)
    if name == "bge":
        return sign_extend(a, 32) >= sign_extend(b, 32)
    if name == "bltu":
        return a < b
    return a >= b


REGISTER_FORMS = set(REGISTER_NAMES.values())

ACCESS_SIZE = {"lb": 1, "lbu": 1, "sb": 1, "lh": 2, "lhu": 2, "sh": 2, "lw": 4, "sw": 4}


# Packet file entries

class Entry:
    """One entry of a packet file: a packet after a delay or an event count, or a bench action."""

    def __init__(self, packet=0, delay=0, events=None, action=0, argument=0, note=""):
        self.packet = packet
        self.delay = delay
        self.events = events
        self.action = action
        self.argument = argument
        self.note = note

    def control(self):
        if self.action:
            return (1 << 30) | self.action
        if self.events is not None:
            return (1 << 31) | self.events
        return self.delay

    def data(self):
        return self.argument if self.action else self.packet

    @staticmethod
    def from_words(control, data):
        kind = control >> 30
        if kind == 1:
            return Entry(action=control & 0xFF, argument=data & MASK32)
        if kind == 2:
            return Entry(packet=data, events=control & 0x3FFFFFFF)
        return Entry(packet=data, delay=control & 0x3FFFFFFF)


# Model state

class Thread:

    def __init__(self, cluster, number):
        self.cluster = cluster
        self.number = number
        self.regs = [None] * 32
        self.regs[0] = 0
        self.busy = {}
        self.running = False
        self.pc = 0
        self.instruction = None
        self.outstanding = 0
        self.pending_start = None
        self.last_issue = -CYCLE_LIMIT
        self.issued = 0
        self.unfenced_stores = 0
        self.stall_until = 0

    def name(self):
        return "cluster %d thread %d" % (self.cluster, self.number)


class CacheLine:
    __slots__ = ("line", "read_only", "dirty")

    def __init__(self, line, read_only):
        self.line = line
        self.read_only = read_only
        self.dirty = set()


class Result:

    def __init__(self):
        self.events = {}
        self.memory = None
        self.phases = []
        self.phase_cycles = []
        self.waits = []
        self.cycles = 0
        self.issued = {}


class Complex:
    """The complex at the architectural level: threads, one coherent memory and the line states.

    relaxed=False runs the ideal schedule: memory operations complete at issue and each cluster issues
    round-robin. relaxed=True draws memory latencies and issue choices from a seeded generator, keeping
    only the orders the design guarantees, so that a case that depends on timing gives other results.
    """

    def __init__(self, threads=6, relaxed=False, seed=1):
        self.threads_per_cluster = threads
        self.relaxed = relaxed
        self.random = random.Random(seed)
        self.threads = [[Thread(c, t) for t in range(threads)] for c in range(CLUSTERS)]
        # words is what every access sees, since one bank serves each word; backing is the AXI memory
        self.words = [0] * MEMORY_WORDS
        self.backing = [0] * MEMORY_WORDS
        self.lines = [None] * INDEXES
        self.icaches = [dict() for _ in range(CLUSTERS)]
        self.read_only = (0, 0)
        self.error_lines = {}
        self.events = []
        self.read_error_groups = {}
        self.stored_words = set()
        self.cycle = 0
        self.pending = []
        self.sequence = 0
        self.word_order = {}
        self.last_event_wait = -1
        self.last_icache_invalidate = -2
        self.event_sent = -1
        self.issued_now = 0
        self.round_robin = [0] * CLUSTERS

    # Setup

    def load(self, image):
        for address, value in image.items():
            self.words[address] = value & MASK32
            self.backing[address] = value & MASK32

    def set_errors(self, errors):
        self.error_lines = dict(errors)

    # Events

    def emit(self, packet, mask=MASK64, group=None):
        # The router port sends one event a cycle, which sets when a measured phase ends.
        self.event_sent = max(self.cycle, self.event_sent + 1)
        self.events.append((self.cycle, packet, mask, group))

    def sync_count(self):
        return sum(1 for event in self.events if event[1] >> 60 != EVP_READ_ERROR)

    def halt(self, thread, cause, value, mask=MASK64, own_store=0):
        # A fault that reaches a halted thread raises no event, but whether it came before or after
        # the halt depends on timing, so no case may do that.
        if not thread.running:
            raise CaseError("%s faults after its halt or stop, so its events depend on timing" % thread.name())

        # The HALT event can overtake a store that has not been acknowledged, and the bench acts on it.
        if thread.unfenced_stores > own_store:
            raise CaseError("%s halts at 0x%08x with a store after its last FENCE" % (thread.name(), thread.pc))
        thread.running = False
        thread.instruction = None
        self.emit(halt_packet(thread.cluster, thread.number, cause, value), mask)

    # Line states

    def check_address(self, address, thread):
        if address >= MEMORY_BYTES and not mirrored(address):
            raise CaseError("%s accesses 0x%08x outside the bench memory" % (thread.name(), address))

    def read_error(self, line, accesses=1):
        # Failing accesses of one line belong to one AXI read or several: they start a new group only
        # when every earlier failing access of the line has had its halt awaited by the bench.
        groups = self.read_error_groups.setdefault(line, [])
        if not groups or groups[-1]["last_halt"] < self.last_event_wait:
            groups.append({"accesses": 0, "last_halt": 0})
            self.emit(event_packet(EVP_READ_ERROR, line << 5), group=(line, len(groups) - 1))
        groups[-1]["accesses"] += accesses
        groups[-1]["last_halt"] = self.cycle

    def writeback(self, entry):
        if not entry.dirty:
            return
        if self.error_lines.get(entry.line, 0) & ERROR_WRITE:
            self.emit(event_packet(EVP_WRITE_ERROR, entry.line << 5))
            for word in entry.dirty:
                self.words[word] = self.backing[word]
        else:
            for word in entry.dirty:
                self.backing[word] = self.words[word]
        entry.dirty = set()

    def access(self, line):
        """Returns the cache line holding line, filling it on a miss, or None when the read fails."""
        index = line & (INDEXES - 1)
        entry = self.lines[index]
        if entry is not None and entry.line == line:
            return entry
        flags = self.error_lines.get(line, 0)
        if flags & ERROR_READ:
            if flags & ERROR_READ_ONCE:
                self.error_lines[line] = flags & ~(ERROR_READ | ERROR_READ_ONCE)
            return None
        if entry is not None:
            self.writeback(entry)
        base, limit = self.read_only
        entry = CacheLine(line, base <= line < limit)
        self.lines[index] = entry
        return entry

    def flush_line(self, line):
        index = line & (INDEXES - 1)
        entry = self.lines[index]
        if entry is not None and entry.line == line:
            self.writeback(entry)
            self.lines[index] = None

    def flush_all(self):
        for index in range(INDEXES):
            entry = self.lines[index]
            if entry is not None:
                self.writeback(entry)
                self.lines[index] = None

    # Memory operations

    def perform_load(self, thread, instruction, address):
        entry = self.access(address >> 5)
        thread.busy.pop(instruction.rd, None)
        if entry is None:
            self.read_error(address >> 5)
            self.halt(thread, CAUSE_MEM_ERROR, address)
            return
        word = self.words[word_index(address)]
        if word is None:
            raise CaseError("%s loads 0x%08x, which is not predictable" % (thread.name(), address))
        shift = (address & 3) * 8
        size = ACCESS_SIZE[instruction.name]
        value = (word >> shift) & ((1 << (size * 8)) - 1)
        if instruction.name in ("lb", "lh"):
            value = sign_extend(value, size * 8) & MASK32
        if instruction.rd:
            thread.regs[instruction.rd] = value

    def perform_store(self, thread, instruction, address, data):
        entry = self.access(address >> 5)
        if entry is None:
            self.read_error(address >> 5)
            self.halt(thread, CAUSE_MEM_ERROR, address, own_store=1)
            return
        if entry.read_only:
            self.halt(thread, CAUSE_STORE_READ_ONLY, address, own_store=1)
            return
        if mirrored(address):
            raise CaseError("%s stores to 0x%08x in the mirror, where the model would merge two cache lines"
                            % (thread.name(), address))
        word_address = address >> 2
        size = ACCESS_SIZE[instruction.name]
        old = self.words[word_address]
        if size == 4:
            self.words[word_address] = data & MASK32
        elif old is not None:
            shift = (address & 3) * 8
            mask = ((1 << (size * 8)) - 1) << shift
            self.words[word_address] = (old & ~mask | (data << shift) & mask) & MASK32
        entry.dirty.add(word_address)
        self.stored_words.add(word_address)

    def perform_remote(self, source, cluster, number, register, value):
        if number >= self.threads_per_cluster or register == 0:
            return
        target = self.threads[cluster][number]
        if target.busy.get(register) == "window":
            del target.busy[register]
        elif register in target.busy:
            raise CaseError("remote write from %s meets a load in flight to %s register x%d"
                            % (source.name(), target.name(), register))
        elif target.running:
            # Without a window load waiting for it, the write lands before or after the thread's own
            # writes of that register, so the register holds no defined value from now on.
            value = None
        target.regs[register] = value

    def complete(self, operation):
        kind, thread = operation[0], operation[1]
        if kind == "remote":
            self.perform_remote(thread, *operation[2:])
            return
        if kind == "load":
            self.perform_load(thread, operation[2], operation[3])
        else:
            self.perform_store(thread, operation[2], operation[3], operation[4])
        thread.outstanding -= 1
        if thread.outstanding == 0 and thread.pending_start is not None:
            self.begin(thread, thread.pending_start)

    def schedule(self, operation, order_key, low, high):
        due = self.cycle + self.random.randint(low, high)
        if self.random.random() < 0.1:
            due += self.random.randint(20, 200)
        due = max(due, self.word_order.get(order_key, 0))
        self.word_order[order_key] = due
        self.sequence += 1
        heapq.heappush(self.pending, (due, self.sequence, operation))

    def drain(self):
        while self.pending and self.pending[0][0] <= self.cycle:
            self.complete(heapq.heappop(self.pending)[2])

    # Threads

    def begin(self, thread, pc):
        thread.pending_start = None
        thread.running = True
        thread.unfenced_stores = 0
        thread.busy = {}
        thread.pc = pc & ~3 & MASK32
        thread.instruction = None

    def start(self, cluster, number, pc):
        thread = self.threads[cluster][number]
        thread.running = False
        thread.instruction = None
        if thread.outstanding:
            thread.pending_start = pc
        else:
            self.begin(thread, pc)

    def stop(self, cluster, number):
        thread = self.threads[cluster][number]
        thread.pending_start = None
        thread.running = False
        thread.instruction = None

    def fetch(self, thread):
        pc = thread.pc
        if pc >= WINDOW_BASE:
            self.halt(thread, CAUSE_ILLEGAL, pc)
            return False
        self.check_address(pc, thread)
        icache = self.icaches[thread.cluster]
        key = (pc >> 6) & 63
        held = icache.get(key)
        if held is None or held[0] != pc >> 12:
            failing = []
            for half in (0, 1):
                line = ((pc >> 6) << 1) | half
                if self.access(line) is None:
                    failing.append(line)
            if failing:
                for line in failing:
                    self.read_error(line, accesses=8)
                value_mask = 0x3C if len(failing) == 2 else 0x1C
                self.halt(thread, CAUSE_MEM_ERROR, failing[0] << 5, MASK64 & ~value_mask)
                return False
            first = word_index(pc) & ~15
            held = (pc >> 12, self.words[first:first + 16])
            icache[key] = held
        word = held[1][(pc >> 2) & 15]
        if word != self.words[word_index(pc)]:
            raise CaseError("%s runs a stale instruction at 0x%08x: the code changed after its fetch "
                            "and no instruction-cache invalidate came between" % (thread.name(), pc))
        if word is None:
            raise CaseError("%s fetches 0x%08x, which is not predictable" % (thread.name(), pc))
        thread.instruction = decode_cached(word)
        return True

    def ready(self, thread):
        if not thread.running or self.cycle - thread.last_issue < self.threads_per_cluster:
            return False
        if thread.instruction is None:
            # The relaxed schedule stalls a thread now and then, as an instruction miss would.
            if self.relaxed and thread.stall_until < self.cycle and self.random.random() < 0.02:
                thread.stall_until = self.cycle + self.random.randint(20, 300)
            if self.cycle < thread.stall_until or not self.fetch(thread):
                return False
        instruction = thread.instruction
        busy = thread.busy
        if busy:
            for register in instruction.reads:
                if register in busy:
                    return False
            if instruction.rd in busy:
                return False
        if instruction.kind == "fence" and thread.outstanding:
            return False
        return True

    def read(self, thread, register):
        value = thread.regs[register]
        if value is None:
            raise CaseError("%s at 0x%08x reads x%d, which holds no defined value"
                            % (thread.name(), thread.pc, register))
        return value

    def write(self, thread, register, value):
        if register:
            thread.regs[register] = value & MASK32

    def fault(self, thread, instruction, cause, value):
        if instruction.rd and instruction.kind in ("jal", "jalr"):
            thread.regs[instruction.rd] = None
        self.halt(thread, cause, value)

    def issue(self, thread):
        instruction = thread.instruction
        thread.instruction = None
        thread.last_issue = self.cycle
        thread.issued += 1
        self.issued_now += 1
        pc = thread.pc
        kind = instruction.kind
        next_pc = (pc + 4) & MASK32

        if kind == "alu":
            name = instruction.name
            if name == "lui":
                value = instruction.imm
            elif name == "auipc":
                value = pc + instruction.imm
            elif name in REGISTER_FORMS:
                value = alu(name, self.read(thread, instruction.rs1), self.read(thread, instruction.rs2))
            else:
                value = alu(name, self.read(thread, instruction.rs1), instruction.imm & MASK32)
            self.write(thread, instruction.rd, value)

        elif kind == "branch":
            a = self.read(thread, instruction.rs1)
            b = self.read(thread, instruction.rs2)
            if branch_taken(instruction.name, a, b):
                next_pc = (pc + instruction.imm) & MASK32
                if next_pc & 3:
                    self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                    return

        elif kind in ("jal", "jalr"):
            if kind == "jal":
                target = (pc + instruction.imm) & MASK32
            else:
                target = (self.read(thread, instruction.rs1) + instruction.imm) & MASK32 & ~1
            if target & 3:
                self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                return
            self.write(thread, instruction.rd, next_pc)
            next_pc = target

        elif kind == "load":
            address = (self.read(thread, instruction.rs1) + instruction.imm) & MASK32
            if address >= WINDOW_BASE:
                if instruction.name != "lw" or address & 3:
                    self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                    return
                if instruction.rd:
                    thread.busy[instruction.rd] = "window"
            else:
                if address & (ACCESS_SIZE[instruction.name] - 1):
                    self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                    return
                self.check_address(address, thread)
                if self.relaxed:
                    if instruction.rd:
                        thread.busy[instruction.rd] = "load"
                    thread.outstanding += 1
                    self.schedule(("load", thread, instruction, address), (thread, address >> 2), 4, 30)
                else:
                    self.perform_load(thread, instruction, address)
                    if not thread.running:
                        return

        elif kind == "store":
            address = (self.read(thread, instruction.rs1) + instruction.imm) & MASK32
            data = self.read(thread, instruction.rs2)
            if address >= WINDOW_BASE:
                if instruction.name != "sw" or address & 3:
                    self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                    return
                target = ((address >> 2) & 7, (address >> 5) & 7, (address >> 8) & 31, data)
                if self.relaxed:
                    self.schedule(("remote", thread) + target, (thread, "remote", target[0]), 4, 30)
                else:
                    self.perform_remote(thread, *target)
            else:
                if address & (ACCESS_SIZE[instruction.name] - 1):
                    self.fault(thread, instruction, CAUSE_MISALIGNED, pc)
                    return
                self.check_address(address, thread)
                thread.unfenced_stores += 1
                if self.relaxed:
                    thread.outstanding += 1
                    self.schedule(("store", thread, instruction, address, data), (thread, address >> 2), 4, 30)
                else:
                    self.perform_store(thread, instruction, address, data)
                    if not thread.running:
                        return

        elif kind == "fence":
            thread.unfenced_stores = 0

        elif kind == "ecall":
            self.halt(thread, CAUSE_ECALL, pc)
            return

        elif kind == "ebreak":
            self.halt(thread, CAUSE_EBREAK, pc)
            return

        else:
            self.halt(thread, CAUSE_ILLEGAL, pc)
            return

        thread.pc = next_pc

    def step(self):
        """One cycle of issue in every cluster."""
        self.issued_now = 0
        for cluster in range(CLUSTERS):
            threads = self.threads[cluster]
            count = self.threads_per_cluster
            if self.relaxed:
                if self.random.random() < 0.15:
                    continue
                order = self.random.sample(range(count), count)
            else:
                first = self.round_robin[cluster]
                order = [(first + i) % count for i in range(count)]
            for number in order:
                thread = threads[number]
                if self.ready(thread):
                    self.issue(thread)
                    self.round_robin[cluster] = (number + 1) % count
                    break
        return self.issued_now

    def progressing(self):
        """True while some thread can still issue or start."""
        for cluster in self.threads:
            for thread in cluster:
                if thread.pending_start is not None:
                    return True
                if not thread.running:
                    continue
                if thread.instruction is None:
                    return True
                registers = thread.instruction.reads + (thread.instruction.rd,)
                if not any(register in thread.busy for register in registers):
                    return True
        return False

    def active(self):
        """True while some thread can still issue or some operation is in flight."""
        return bool(self.pending) or self.progressing()

    def settled(self):
        """True when the memory can no longer change: no thread can issue and no store is in flight."""
        return not self.progressing() and not any(item[2][0] == "store" for item in self.pending)

    # Packets

    def packet(self, packet):
        opcode = packet >> 60
        cluster = (packet >> 57) & 7
        number = (packet >> 54) & 7
        if opcode in (PKT_THREAD_START, PKT_THREAD_STOP) and number >= self.threads_per_cluster:
            self.emit(event_packet(EVP_UNKNOWN, packet & ((1 << 56) - 1), opcode))
        elif opcode == PKT_THREAD_START:
            self.start(cluster, number, packet & MASK32)
        elif opcode == PKT_THREAD_STOP:
            self.stop(cluster, number)
        elif opcode == PKT_SET_READ_ONLY:
            self.read_only = ((packet >> 32) & ((1 << 27) - 1), packet & ((1 << 27) - 1))
        elif opcode == PKT_ICACHE_INVALIDATE:
            # Invalidates whose sweeps overlap give one event, so a case awaits each one's event.
            if self.last_icache_invalidate >= self.last_event_wait:
                raise CaseError("an instruction-cache invalidate follows another one before its event was awaited")
            self.last_icache_invalidate = self.cycle
            for icache in self.icaches:
                icache.clear()
            self.emit(event_packet(EVP_INVALIDATE_DONE, 0, PKT_ICACHE_INVALIDATE))
        elif opcode == PKT_LINE_FLUSH:
            self.flush_line((packet & MASK32) >> 5)
            self.emit(event_packet(EVP_INVALIDATE_DONE, packet & MASK32 & ~31, PKT_LINE_FLUSH))
        elif opcode == PKT_CACHE_FLUSH:
            self.flush_all()
            self.emit(event_packet(EVP_INVALIDATE_DONE, 0, PKT_CACHE_FLUSH))
        else:
            self.emit(event_packet(EVP_UNKNOWN, packet & ((1 << 56) - 1), opcode))

    def core_reset(self):
        # Every word that the interrupted traffic stored, or would still store, is unpredictable:
        # its dirty line may or may not have been written back before the reset.
        shadow = copy.deepcopy(self)
        shadow.finish()
        unknown = shadow.stored_words
        for index in range(INDEXES):
            entry = self.lines[index]
            if entry is not None:
                for word in entry.dirty:
                    self.words[word] = self.backing[word]
            self.lines[index] = None
        for word in unknown:
            self.words[word] = None
            self.backing[word] = None
        for cluster in self.threads:
            for thread in cluster:
                thread.running = False
                thread.instruction = None
                thread.pending_start = None
                thread.outstanding = 0
                thread.busy = {}
                thread.regs = [None] * 32
                thread.regs[0] = 0
        self.pending = []
        for icache in self.icaches:
            icache.clear()
        self.read_only = (0, 0)

    def finish(self):
        """Runs without packets until nothing is left to do."""
        limit = self.cycle + CYCLE_LIMIT
        while self.active():
            if self.cycle > limit:
                raise CaseError("a thread is still running %d cycles after the last packet" % CYCLE_LIMIT)
            self.drain()
            self.step()
            self.cycle += 1
        self.drain()

    # Whole case

    def run(self, entries):
        result = Result()
        index = 0
        finished = 0
        due = None
        phase_entry = None
        phase_log = None
        events_at_entry = 0
        idle_cycles = 0
        phase_begin = 0
        last_packet = max(i for i, entry in enumerate(entries) if not entry.action)
        if entries[last_packet].packet >> 60 != PKT_CACHE_FLUSH:
            raise CaseError("the last packet is not a CACHE_FLUSH")
        while True:
            self.drain()

            # bench entries: any number of actions, at most one packet a cycle
            sent = False
            while index < len(entries) and not sent:
                entry = entries[index]
                if entry.action == ACTION_PHASE_START:
                    phase_entry = index + 1
                elif entry.action == ACTION_PHASE_END:
                    if phase_log is None:
                        raise CaseError("PHASE_END of entry %d has no phase" % index)
                    last_event = self.last_event_before_packet
                    result.phases.append(sum(n for cycle, n in phase_log if cycle <= last_event))
                    result.phase_cycles.append(self.last_event_sent_before_packet - phase_begin + 1)
                    phase_log = None
                elif entry.action in (ACTION_CORE_RESET, ACTION_MEM_RESET):
                    if due is None:
                        latest = entry.argument
                        due = finished + (self.random.randint(0, latest) if self.relaxed else latest)
                    if self.cycle < due:
                        break
                    if entry.action == ACTION_CORE_RESET:
                        if len(self.events) != events_at_entry:
                            raise CaseError("an event comes before the core reset of entry %d" % index)
                        self.core_reset()
                elif entry.events is not None:
                    if self.sync_count() < entry.events:
                        break
                    self.last_event_wait = self.cycle
                    sent = True
                else:
                    if due is None:
                        extra = self.random.randint(0, 20) if self.relaxed else 0
                        due = finished + 1 + entry.delay + extra
                    if self.cycle < due:
                        break
                    sent = True
                if sent:
                    if index == last_packet and not self.settled():
                        raise CaseError("the last packet comes while a thread still runs "
                                        "or a store is in flight")
                    if index == phase_entry:
                        phase_log = []
                        phase_begin = self.cycle
                        phase_entry = None
                    self.last_event_before_packet = max([event[0] for event in self.events] + [0])
                    self.last_event_sent_before_packet = self.event_sent
                    if entry.events is not None:
                        result.waits.append(sorted(event[1] for event in self.events
                                                   if event[1] >> 60 != EVP_READ_ERROR))
                    self.packet(entry.packet)
                index += 1
                finished = self.cycle
                due = None
                events_at_entry = len(self.events)
                idle_cycles = 0

            if index == len(entries) and not self.active():
                break

            # nothing to do until a delay ends
            if not self.active() and not sent:
                entry = entries[index]
                if entry.events is not None and not entry.action:
                    raise CaseError("entry %d waits for %d events, and only %d can come"
                                    % (index, entry.events, self.sync_count()))
                if due is not None and due > self.cycle:
                    self.cycle = due
                    continue

            issued = self.step()
            if phase_log is not None:
                phase_log.append((self.cycle, issued))
            self.cycle += 1
            idle_cycles = 0 if issued else idle_cycles + 1
            if self.cycle > CYCLE_LIMIT:
                raise CaseError("the case runs past %d cycles" % CYCLE_LIMIT)
            if idle_cycles > 20000 and not self.pending:
                raise CaseError("nothing issues for 20000 cycles before entry %d" % index)

        result.cycles = self.cycle
        result.memory = list(self.backing)
        for cluster in self.threads:
            for thread in cluster:
                result.issued[(thread.cluster, thread.number)] = thread.issued
        result.events = self.expected_events()
        result.sync_total = self.sync_count()
        return result

    def expected_events(self):
        """Folds the events into entries {(packet, mask): [min, max]}."""
        table = {}
        for cycle, packet, mask, group in self.events:
            if group is not None:
                line, number = group
                accesses = self.read_error_groups[line][number]["accesses"]
                low, high = 1, accesses
            else:
                low, high = 1, 1
            key = (packet & mask, mask)
            bounds = table.setdefault(key, [0, 0])
            bounds[0] += low
            bounds[1] += high
        keys = list(table)
        for i, (packet1, mask1) in enumerate(keys):
            for packet2, mask2 in keys[i + 1:]:
                if not (packet1 ^ packet2) & mask1 & mask2:
                    raise CaseError("events %016x and %016x cannot be told apart" % (packet1, packet2))
        for key, bounds in table.items():
            if bounds[1] > 15:
                raise CaseError("event %016x may come more than 15 times" % key[0])
        return table


# Case files

def read_hex_file(path):
    """Returns the entries of a $readmemh file as (word address or None, value) pairs."""
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0]
            for token in line.split():
                if token.startswith("@"):
                    values.append((int(token[1:], 16), None))
                else:
                    values.append((None, int(token.replace("_", ""), 16)))
    return values


def read_memory(path):
    image = {}
    address = 0
    for record, value in read_hex_file(path):
        if record is not None:
            address = record
        else:
            image[address] = value
            address += 1
    return image


def read_terminated(path, width):
    entries = []
    for _, value in read_hex_file(path):
        if value == (1 << width) - 1:
            return entries
        entries.append(value)
    raise ValueError("%s has no terminator" % path)


def read_case(prefix):
    image = read_memory(prefix + ".mem")
    entries = [Entry.from_words(value >> 64, value & MASK64) for value in read_terminated(prefix + ".pkt", 96)]
    errors = {}
    for value in read_terminated(prefix + ".err", 64):
        errors[(value & MASK32) >> 5] = (value >> 32) & (ERROR_READ | ERROR_WRITE | ERROR_READ_ONCE)
    events = {}
    for value in read_terminated(prefix + ".evt", 136):
        low, high = value >> 132, (value >> 128) & 15
        mask = (value >> 64) & MASK64
        events[(value & mask, mask)] = [low, high]
    expected = {}
    for value in read_terminated(prefix + ".exp", 64):
        address = (value >> 32) & 0x7FFFFFFF
        expected[address] = None if value >> 63 else value & MASK32
    return image, entries, errors, events, expected


def final_image(image, memory):
    """Returns the words that differ from the initial image ({word address: value or None})."""
    changes = {}
    for address, value in enumerate(memory):
        if value is None or value != image.get(address, 0):
            changes[address] = value
    return changes


def run_case(image, entries, errors, threads, relaxed=False, seed=1):
    model = Complex(threads, relaxed, seed)
    model.load(image)
    model.set_errors(errors)
    return model.run(entries)


def main():
    parser = argparse.ArgumentParser(description="Runs cases of the top-level bench on the reference model "
                                     "and compares them with their expected events and memory.")
    parser.add_argument("case", nargs="+", help="case path without extension, e.g. tests/cases/compute")
    parser.add_argument("--threads", type=int, default=6, help="threads per cluster (4 to 8)")
    parser.add_argument("--relaxed", type=int, metavar="SEED", help="run the relaxed schedule with this seed")
    parser.add_argument("--issued", action="store_true", help="print the instructions issued by each thread")
    arguments = parser.parse_args()
    if not 4 <= arguments.threads <= 8:
        parser.error("--threads must be 4 to 8")

    failures = 0
    for prefix in arguments.case:
        name = os.path.basename(prefix)
        try:
            image, entries, errors, events, expected = read_case(prefix)
            result = run_case(image, entries, errors, arguments.threads,
                              arguments.relaxed is not None, arguments.relaxed or 1)
        except (CaseError, OSError, ValueError) as error:
            print("%s: FAIL: %s" % (name, error))
            failures += 1
            continue

        problems = []
        if result.events != events:
            problems.append("events differ")
        if final_image(image, result.memory) != expected:
            problems.append("final memory differs")
        counts = [entry.argument for entry in entries if entry.action == ACTION_PHASE_START]
        if any(count and count != issued for count, issued in zip(counts, result.phases)):
            problems.append("phase instruction counts differ")
        if problems:
            failures += 1
            print("%s: FAIL: %s" % (name, ", ".join(problems)))
        else:
            print("%s: pass (%d cycles, phases %s)" % (name, result.cycles, result.phases))
        if arguments.issued:
            for (cluster, thread), issued in sorted(result.issued.items()):
                print("  cluster %d thread %d issued %d" % (cluster, thread, issued))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
