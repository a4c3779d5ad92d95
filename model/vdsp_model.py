from collections import deque
from dataclasses import dataclass

from vdsp_asm import FUNCTS, decode, sign_extend

# HALT CAUSES
RUNNING = 0
HALT_OP = 1
ILLEGAL = 2
LOAD_FAULT = 3
STORE_FAULT = 4
FETCH_FAULT = 5
RING = 6

# TEST MEMORY MAP
MEMORY_BYTES = 0x10000
ERROR_START = 0xF000
ERROR_END = 0xFFFF
DCACHE_LINE = 8

MASK32 = 0xFFFFFFFF
MASK40 = (1 << 40) - 1

CONTROL = {'BEQ', 'BNE', 'BLT', 'BGE', 'BLTU', 'BGEU', 'JAL', 'JALR', 'LOOP', 'HALT', 'ICINV'}
SOLE_CONTROL = {'LOOP', 'HALT', 'ICINV'}
ACCUMULATOR_OPS = {'MAC', 'ACLR', 'EXT'}
INTEGER_MEDIA_READERS = {'MSW', 'MFM'}
INTEGER_MEDIA_WRITERS = {'MLW', 'MTM', 'SPOP'}
MEDIA_READS = {'ADDH': 2, 'SUBH': 2, 'MAC': 2, 'SPUSH': 2, 'SLLH': 1, 'SRLH': 1, 'SRAH': 1, 'MMOV': 1,
               'MSW': 1, 'MFM': 1}

# media register fields that each operation uses
MEDIA_FIELDS = {
    'MLW': ('rd',), 'MTM': ('rd',), 'SPOP': ('rd',), 'MSW': ('rs2',), 'MFM': ('rs1',),
    'ADDH': ('md', 'ma', 'mb'), 'SUBH': ('md', 'ma', 'mb'), 'MMOV': ('md', 'ma'),
    'SLLH': ('md', 'ma'), 'SRLH': ('md', 'ma'), 'SRAH': ('md', 'ma'),
    'MAC': ('ma', 'mb'), 'EXT': ('md',), 'SPUSH': ('ma', 'mb'),
}

LOAD_SIZE = {'LB': 1, 'LBU': 1, 'LH': 2, 'LHU': 2, 'LW': 4, 'MLW': 4}
STORE_SIZE = {'SB': 1, 'SH': 2, 'SW': 4, 'MSW': 4}


class ModelError(Exception):
    pass


@dataclass
class LoopState:
    start: int
    end: int
    remaining: int


def signed32(value):
    return sign_extend(value, 32)


def lanes(word):
    return word & 0xFFFF, word >> 16 & 0xFFFF


def join_lanes(low, high):
    return (high & 0xFFFF) << 16 | (low & 0xFFFF)


def extract_lane(accumulator, sh):
    value = sign_extend(accumulator, 40)
    if sh > 0:
        value = (value + (1 << (sh - 1))) >> sh
    return max(-32768, min(32767, value))


def in_error_region(address):
    return ERROR_START <= (address & (MEMORY_BYTES - 1)) <= ERROR_END


class Model:
    def __init__(self, image, stream_in=(), copy_back=False, media_regs=32, reset_vector=0):
        if len(image) != MEMORY_BYTES:
            raise ModelError('memory image must hold 64 KB')
        self.memory = bytearray(image)
        self.media_regs = media_regs
        self.copy_back = copy_back
        self.x = [0] + [None] * 31
        self.m = [None] * media_regs
        self.p = [True] + [None] * 7
        self.acc = [None] * 8
        self.pc = reset_vector
        self.loop = None
        self.sticky_nx = False
        self.write_error = False
        self.cause = RUNNING
        self.halt_address = 0
        self.halts = []
        self.illegal_rules = []
        self.stream_in = deque(stream_in)
        self.stream_out = []
        self.hidden_lines = set()
        self.stored_words = set()
        self.bundles = 0
        self.macs = 0

    # MEMORY ACCESS
    def read(self, address, size):
        where = address & (MEMORY_BYTES - 1)
        return int.from_bytes(self.memory[where:where + size], 'little')

    def write(self, address, size, value):
        where = address & (MEMORY_BYTES - 1)
        self.memory[where:where + size] = (value & ((1 << 8 * size) - 1)).to_bytes(size, 'little')
        self.stored_words.add(where & ~3)
        if self.copy_back:
            self.hidden_lines.add(where & ~(DCACHE_LINE - 1))

    def visible(self, address):
        where = address & (MEMORY_BYTES - 1)
        return not in_error_region(where) and (where & ~(DCACHE_LINE - 1)) not in self.hidden_lines

    # OPERAND READS
    def xr(self, index):
        value = self.x[index]
        if value is None:
            raise ModelError(f'x{index} read before it was written (bundle 0x{self.bundle_address:x})')
        return value

    def mr(self, index):
        value = self.m[index]
        if value is None:
            raise ModelError(f'm{index} read before it was written (bundle 0x{self.bundle_address:x})')
        return value

    def accr(self, index):
        value = self.acc[index]
        if value is None:
            raise ModelError(f'a{index} read before it was cleared (bundle 0x{self.bundle_address:x})')
        return value

    def pr(self, index):
        value = self.p[index]
        if value is None:
            raise ModelError(f'p{index} read before it was written (bundle 0x{self.bundle_address:x})')
        return value

    # BUNDLE FETCH
    def fetch(self):
        operations = []
        for slot in range(4):
            address = (self.pc + 4 * slot) & MASK32
            if in_error_region(address):
                return None
            operation = decode(self.read(address, 4))
            operations.append((address, operation))
            if operation.end:
                break
        return operations

    # BUNDLE RULES
    def steer(self, operations):
        integer = [op for _, op in operations if op.opclass == 'I']
        media = [op for _, op in operations if op.opclass == 'M']
        pipes = {'I0': None, 'I1': None, 'M0': None, 'M1': None}
        for pipe, op in zip(('I0', 'I1'), integer):
            pipes[pipe] = op
        clash = False
        for op in media:
            if op.name in ACCUMULATOR_OPS:
                owner = 'M0' if op.acc < 4 else 'M1'
                if pipes[owner] is not None:
                    clash = True
                pipes[owner] = op
        for op in media:
            if op.name not in ACCUMULATOR_OPS:
                free = 'M0' if pipes['M0'] is None else 'M1'
                pipes[free] = op
        return pipes, clash

    def check_rules(self, operations):
        broken = set()
        if not operations[-1][1].end:
            broken.add(1)
        ops = [op for _, op in operations]
        integer = [op for op in ops if op.opclass == 'I']
        media = [op for op in ops if op.opclass == 'M']
        if len(integer) > 2 or len(media) > 2:
            broken.add(2)
        if sum(op.memory_slot for op in ops) > 1:
            broken.add(3)

        readers = [op for op in integer if op.name in INTEGER_MEDIA_READERS]
        if sum(MEDIA_READS.get(op.name, 0) for op in ops) > 4 or len(readers) > 1:
            broken.add(4)
        if len([op for op in integer if op.name in INTEGER_MEDIA_WRITERS]) > 1:
            broken.add(5)
        if len(media) <= 2:
            pipes, clash = self.steer(operations)
            if clash:
                broken.add(6)
            elif readers and pipes['M1'] is not None and MEDIA_READS.get(pipes['M1'].name, 0) > 1:
                broken.add(4)

        for op in ops:
            if op.name == 'OP' and op.funct >= len(FUNCTS):
                broken.add(7)
            if op.name == 'PCMP' and (op.cond > 5 or op.pd == op.pn != 0):
                broken.add(7)
            if op.name == 'LOOP' and op.imm & 0xFF == 0:
                broken.add(7)
            if op.name == 'EXT' and op.sh > 39:
                broken.add(7)
            if any(getattr(op, key) >= self.media_regs for key in MEDIA_FIELDS.get(op.name, ())):
                broken.add(7)

        control = [op for op in ops if op.name in CONTROL]
        if len(control) > 1 and any(op.name in SOLE_CONTROL for op in control):
            broken.add(8)

        if self.loop is not None:
            first, last = operations[0][0], operations[-1][0]
            if self.loop.start <= first <= self.loop.end < last:
                broken.add(9)
        return sorted(broken)

    # EXECUTION
    def step(self):
        if self.cause != RUNNING:
            raise ModelError('step while halted')
        self.bundle_address = self.pc
        operations = self.fetch()
        if operations is None:
            return self.stop(FETCH_FAULT)
        self.illegal_rules = self.check_rules(operations)
        if self.illegal_rules:
            return self.stop(ILLEGAL)

        pipes, _ = self.steer(operations)
        pipe_of = {id(op): pipe for pipe, op in pipes.items() if op is not None}
        sequential = (self.pc + 4 * len(operations)) & MASK32

        integer_writes = []
        predicate_writes = []
        media_writes = []
        accumulator_writes = []
        redirects = []
        memory_store = None
        loop_set = None
        pushes = []
        pops = 0
        halt = False
        clear_flags = False
        set_nx = False
        set_write_error = False
        writebacks = []
        macs = 0

        for address, op in operations:
            if not self.pr(op.pred):
                continue
            name = op.name
            pipe = pipe_of[id(op)]
            # the integer-class writer outranks both media pipes
            media_rank = {'M0': 0, 'M1': 1}.get(pipe, 2)

            if name == 'NOP':
                pass
            elif name == 'OP':
                integer_writes.append((pipe, op.rd, alu(FUNCTS[op.funct], self.xr(op.rs1), self.xr(op.rs2))))
            elif name in ('ADDI', 'SLTI', 'SLTIU', 'XORI', 'ORI', 'ANDI', 'SLLI', 'SRLI', 'SRAI'):
                integer_writes.append((pipe, op.rd, alu_immediate(name, self.xr(op.rs1), op.imm)))
            elif name == 'LUI':
                integer_writes.append((pipe, op.rd, op.imm << 12 & MASK32))
            elif name == 'AUIPC':
                integer_writes.append((pipe, op.rd, (address + (op.imm << 12)) & MASK32))
            elif name in LOAD_SIZE:
                size = LOAD_SIZE[name]
                target = (self.xr(op.rs1) + op.imm) & MASK32
                if target % size or in_error_region(target):
                    if not op.nx:
                        return self.stop(LOAD_FAULT)
                    value = 0
                    set_nx = True
                else:
                    value = self.read(target, size)
                    if name in ('LB', 'LH'):
                        value = sign_extend(value, 8 * size) & MASK32
                if name == 'MLW':
                    media_writes.append((media_rank, op.rd, value))
                else:
                    integer_writes.append((pipe, op.rd, value))
            elif name in STORE_SIZE:
                size = STORE_SIZE[name]
                target = (self.xr(op.rs1) + op.imm) & MASK32
                if target % size:
                    return self.stop(STORE_FAULT)
                data = self.mr(op.rs2) if name == 'MSW' else self.xr(op.rs2)
                memory_store = (target, size, data)
            elif name in ('BEQ', 'BNE', 'BLT', 'BGE', 'BLTU', 'BGEU'):
                if compare(name[1:], self.xr(op.rs1), self.xr(op.rs2)):
                    redirects.append((pipe, (address + 4 * op.imm) & MASK32))
            elif name == 'JAL':
                integer_writes.append((pipe, op.rd, sequential))
                redirects.append((pipe, (address + 4 * op.imm) & MASK32))
            elif name == 'JALR':
                target = (self.xr(op.rs1) + op.imm) & MASK32 & ~3
                integer_writes.append((pipe, op.rd, sequential))
                redirects.append((pipe, target))
            elif name == 'PCMP':
                outcome = compare(('EQ', 'NE', 'LT', 'GE', 'LTU', 'GEU')[op.cond], self.xr(op.rs1), self.xr(op.rs2))
                if op.pd:
                    predicate_writes.append((pipe, op.pd, outcome))
                if op.pn:
                    predicate_writes.append((pipe, op.pn, not outcome))
            elif name == 'MTM':
                media_writes.append((media_rank, op.rd, self.xr(op.rs1)))
            elif name == 'MFM':
                integer_writes.append((pipe, op.rd, self.mr(op.rs1)))
            elif name == 'SPOP':
                if not self.stream_in:
                    raise ModelError(f'SPOP at 0x{address:x} finds the stream input empty')
                head = self.stream_in[0]
                if op.imm & 1:
                    media_writes.append((media_rank, op.rd, head >> 32 & MASK32))
                    pops += 1
                else:
                    media_writes.append((media_rank, op.rd, head & MASK32))
            elif name == 'LOOP':
                start = (address & ~15) + 16
                loop_set = (self.xr(op.rs1), start, start + 16 * (op.imm & 0xFF) - 1)
            elif name == 'ICINV':
                self.xr(op.rs1)
            elif name == 'DCWBI':
                writebacks.append((self.xr(op.rs1) + op.imm) & MASK32)
            elif name == 'RDSTAT':
                integer_writes.append((pipe, op.rd, int(self.write_error) << 1 | int(self.sticky_nx)))
                clear_flags = bool(op.imm & 1)
            elif name == 'HALT':
                halt = True
            elif name in ('ADDH', 'SUBH'):
                sign = 1 if name == 'ADDH' else -1
                a, b = lanes(self.mr(op.ma)), lanes(self.mr(op.mb))
                media_writes.append((media_rank, op.md, join_lanes(a[0] + sign * b[0], a[1] + sign * b[1])))
            elif name in ('SLLH', 'SRLH', 'SRAH'):
                a = lanes(self.mr(op.ma))
                if name == 'SLLH':
                    result = [lane << op.sh for lane in a]
                elif name == 'SRLH':
                    result = [lane >> op.sh for lane in a]
                else:
                    result = [sign_extend(lane, 16) >> op.sh for lane in a]
                media_writes.append((media_rank, op.md, join_lanes(*result)))
            elif name == 'MAC':
                a, b = lanes(self.mr(op.ma)), lanes(self.mr(op.mb))
                old = self.accr(op.acc)
                new = tuple((old[lane] + sign_extend(a[lane], 16) * sign_extend(b[lane], 16)) & MASK40
                            for lane in (0, 1))
                accumulator_writes.append((op.acc, new))
                macs += 2
            elif name == 'ACLR':
                accumulator_writes.append((op.acc, (0, 0)))
            elif name == 'EXT':
                old = self.accr(op.acc)
                media_writes.append((media_rank, op.md, join_lanes(extract_lane(old[0], op.sh),
                                                                    extract_lane(old[1], op.sh))))
            elif name == 'SPUSH':
                pushes.append(self.mr(op.mb) << 32 | self.mr(op.ma))
            elif name == 'MMOV':
                media_writes.append((media_rank, op.md, self.mr(op.ma)))
            else:
                raise ModelError(f'no semantics for {name}')

        # COMMIT
        for pipe, index, value in sorted(integer_writes, key=lambda write: write[0]):
            if index:
                self.x[index] = value & MASK32
        for pipe, index, value in sorted(predicate_writes, key=lambda write: write[0]):
            self.p[index] = bool(value)
        for rank, index, value in sorted(media_writes, key=lambda write: write[0]):
            self.m[index] = value & MASK32
        for index, value in accumulator_writes:
            self.acc[index] = value

        if memory_store is not None:
            target, size, data = memory_store
            if in_error_region(target):
                set_write_error = True
            else:
                self.write(target, size, data)
        for target in writebacks:
            self.hidden_lines.discard(target & (MEMORY_BYTES - 1) & ~(DCACHE_LINE - 1))
        for _ in range(pops):
            self.stream_in.popleft()
        self.stream_out.extend(pushes)

        # flags cleared by RDSTAT in E1 are set again by a later response
        if clear_flags:
            self.sticky_nx = False
            self.write_error = False
        self.sticky_nx |= set_nx
        self.write_error |= set_write_error

        self.bundles += 1
        self.macs += macs
        self.pc = self.next_address(sequential, redirects, loop_set)
        if halt:
            return self.stop(HALT_OP)
        return True

    def next_address(self, sequential, redirects, loop_set):
        if loop_set is not None:
            count, start, end = loop_set
            if count == 0:
                self.loop = None
                return (end + 1) & MASK32
            self.loop = LoopState(start, end, count)
            return start
        if redirects:
            target = min(redirects)[1]
            if self.loop is not None and not self.loop.start <= target <= self.loop.end:
                self.loop = None
            return target
        if self.loop is not None and sequential == (self.loop.end + 1) & MASK32:
            if self.loop.remaining > 1:
                self.loop.remaining -= 1
                return self.loop.start
            self.loop = None
        return sequential

    def stop(self, cause):
        self.cause = cause
        self.halt_address = self.bundle_address
        self.halts.append((cause, self.bundle_address))
        return False

    def resume(self):
        if self.cause != HALT_OP:
            raise ModelError('only a HALT operation can be resumed')
        self.cause = RUNNING

    def run(self, max_bundles=200_000, resumes=0):
        while True:
            while self.cause == RUNNING:
                if self.bundles >= max_bundles:
                    raise ModelError(f'no halt within {max_bundles} bundles')
                self.step()
            if self.cause != HALT_OP or resumes == 0:
                return self.cause
            resumes -= 1
            self.resume()

    @property
    def flags(self):
        return int(self.write_error) << 1 | int(self.sticky_nx)


# INTEGER SEMANTICS
def alu(funct, a, b):
    shift = b & 31
    if funct == 'ADD':
        return (a + b) & MASK32
    if funct == 'SUB':
        return (a - b) & MASK32
    if funct == 'SLL':
        return (a << shift) & MASK32
    if funct == 'SLT':
        return int(signed32(a) < signed32(b))
    if funct == 'SLTU':
        return int(a < b)
    if funct == 'XOR':
        return a ^ b
    if funct == 'SRL':
        return a >> shift
    if funct == 'SRA':
        return (signed32(a) >> shift) & MASK32
    if funct == 'OR':
        return a | b
    if funct == 'AND':
        return a & b
    raise ModelError(f'unknown funct {funct}')


def alu_immediate(name, a, imm):
    b = imm & MASK32
    return alu({'ADDI': 'ADD', 'SLTI': 'SLT', 'SLTIU': 'SLTU', 'XORI': 'XOR', 'ORI': 'OR', 'ANDI': 'AND',
                'SLLI': 'SLL', 'SRLI': 'SRL', 'SRAI': 'SRA'}[name], a, b)


def compare(cond, a, b):
    if cond == 'EQ':
        return a == b
    if cond == 'NE':
        return a != b
    if cond == 'LT':
        return signed32(a) < signed32(b)
    if cond == 'GE':
        return signed32(a) >= signed32(b)
    if cond == 'LTU':
        return a < b
    if cond == 'GEU':
        return a >= b
    raise ModelError(f'unknown condition {cond}')
