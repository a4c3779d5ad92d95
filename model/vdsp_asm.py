from contextlib import contextmanager
from dataclasses import dataclass, field

# OPERATION TABLE
# name: opcode, format, class (I integer, M media), uses the memory slot
INSTRUCTIONS = {
    'NOP':    (0x00, 'N',  'I', False),
    'OP':     (0x01, 'R',  'I', False),
    'ADDI':   (0x02, 'I',  'I', False),
    'SLTI':   (0x03, 'I',  'I', False),
    'SLTIU':  (0x04, 'I',  'I', False),
    'XORI':   (0x05, 'I',  'I', False),
    'ORI':    (0x06, 'I',  'I', False),
    'ANDI':   (0x07, 'I',  'I', False),
    'SLLI':   (0x08, 'I',  'I', False),
    'SRLI':   (0x09, 'I',  'I', False),
    'SRAI':   (0x0A, 'I',  'I', False),
    'LB':     (0x0B, 'L',  'I', True),
    'LH':     (0x0C, 'L',  'I', True),
    'LW':     (0x0D, 'L',  'I', True),
    'LBU':    (0x0E, 'L',  'I', True),
    'LHU':    (0x0F, 'L',  'I', True),
    'MLW':    (0x10, 'L',  'I', True),
    'SB':     (0x11, 'S',  'I', True),
    'SH':     (0x12, 'S',  'I', True),
    'SW':     (0x13, 'S',  'I', True),
    'MSW':    (0x14, 'S',  'I', True),
    'BEQ':    (0x15, 'B',  'I', False),
    'BNE':    (0x16, 'B',  'I', False),
    'BLT':    (0x17, 'B',  'I', False),
    'BGE':    (0x18, 'B',  'I', False),
    'BLTU':   (0x19, 'B',  'I', False),
    'BGEU':   (0x1A, 'B',  'I', False),
    'JAL':    (0x1B, 'J',  'I', False),
    'JALR':   (0x1C, 'I',  'I', False),
    'PCMP':   (0x1D, 'PC', 'I', False),
    'MTM':    (0x1E, 'I',  'I', False),
    'MFM':    (0x1F, 'I',  'I', False),
    'SPOP':   (0x20, 'I',  'I', True),
    'LOOP':   (0x21, 'I',  'I', False),
    'ICINV':  (0x22, 'I',  'I', True),
    'DCWBI':  (0x23, 'I',  'I', True),
    'RDSTAT': (0x24, 'I',  'I', False),
    'HALT':   (0x25, 'N',  'I', False),
    'ADDH':   (0x26, 'M',  'M', False),
    'SUBH':   (0x27, 'M',  'M', False),
    'SLLH':   (0x28, 'MS', 'M', False),
    'SRLH':   (0x29, 'MS', 'M', False),
    'SRAH':   (0x2A, 'MS', 'M', False),
    'MAC':    (0x2B, 'AC', 'M', False),
    'ACLR':   (0x2C, 'AC', 'M', False),
    'EXT':    (0x2D, 'EX', 'M', False),
    'SPUSH':  (0x2E, 'M',  'M', True),
    'MMOV':   (0x2F, 'M',  'M', False),
    'LUI':    (None, 'U',  'I', False),
    'AUIPC':  (None, 'U',  'I', False),
}

NAME_OF_OPCODE = {value[0]: name for name, value in INSTRUCTIONS.items() if value[0] is not None}

FUNCTS = ('ADD', 'SUB', 'SLL', 'SLT', 'SLTU', 'XOR', 'SRL', 'SRA', 'OR', 'AND')
CONDITIONS = ('EQ', 'NE', 'LT', 'GE', 'LTU', 'GEU')

# field name, high bit, low bit, signed
FORMATS = {
    'N':  (),
    'R':  (('rd', 21, 17, False), ('rs1', 16, 12, False), ('rs2', 11, 7, False), ('funct', 3, 0, False)),
    'I':  (('rd', 21, 17, False), ('rs1', 16, 12, False), ('imm', 11, 0, True)),
    'L':  (('rd', 21, 17, False), ('rs1', 16, 12, False), ('nx', 11, 11, False), ('imm', 10, 0, True)),
    'S':  (('rs2', 21, 17, False), ('rs1', 16, 12, False), ('imm', 11, 0, True)),
    'B':  (('rs1', 21, 17, False), ('rs2', 16, 12, False), ('imm', 11, 0, True)),
    'J':  (('rd', 21, 17, False), ('imm', 16, 0, True)),
    'PC': (('rs1', 21, 17, False), ('rs2', 16, 12, False), ('pd', 11, 9, False), ('pn', 8, 6, False),
           ('cond', 5, 3, False)),
    'M':  (('md', 21, 17, False), ('ma', 16, 12, False), ('mb', 11, 7, False)),
    'MS': (('md', 21, 17, False), ('ma', 16, 12, False), ('sh', 3, 0, False)),
    'AC': (('acc', 21, 19, False), ('ma', 16, 12, False), ('mb', 11, 7, False)),
    'EX': (('md', 21, 17, False), ('acc', 16, 14, False), ('sh', 5, 0, False)),
    'U':  (('rd', 24, 20, False), ('imm', 19, 0, False)),
}

LINE_BYTES = 16


class AssemblyError(Exception):
    pass


@dataclass
class Operation:
    name: str
    end: bool
    pred: int
    fields: dict = field(default_factory=dict)

    @property
    def opclass(self):
        return INSTRUCTIONS[self.name][2]

    @property
    def memory_slot(self):
        return INSTRUCTIONS[self.name][3]

    def __getattr__(self, key):
        fields = self.__dict__.get('fields', {})
        if key in fields:
            return fields[key]
        raise AttributeError(key)

    def text(self):
        name = self.name
        if name == 'OP':
            funct = self.fields['funct']
            name = FUNCTS[funct] if funct < len(FUNCTS) else f'OP.{funct}'
        args = ' '.join(f'{key}={value}' for key, value in self.fields.items() if key != 'funct')
        return f'{"E" if self.end else " "} p{self.pred} {name} {args}'.rstrip()


def sign_extend(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ENCODE AND DECODE
def encode(name, end=True, pred=0, **fields):
    if name not in INSTRUCTIONS:
        raise AssemblyError(f'unknown operation {name}')
    if not 0 <= pred <= 7:
        raise AssemblyError(f'predicate {pred} out of range')
    opcode, fmt, _, _ = INSTRUCTIONS[name]
    word = (int(bool(end)) << 31) | (pred << 28)
    if fmt == 'U':
        word |= 0b11 << 26
        word |= (1 if name == 'AUIPC' else 0) << 25
    else:
        word |= opcode << 22
    layout = FORMATS[fmt]
    known = {entry[0] for entry in layout}
    for key in fields:
        if key not in known:
            raise AssemblyError(f'{name} has no field {key}')
    for key, high, low, signed in layout:
        value = fields.get(key, 0)
        bits = high - low + 1
        if signed:
            if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
                raise AssemblyError(f'{name} {key}={value} does not fit {bits} signed bits')
        elif not 0 <= value < (1 << bits):
            raise AssemblyError(f'{name} {key}={value} does not fit {bits} bits')
        word |= (value & ((1 << bits) - 1)) << low
    return word


def decode(word):
    end = bool(word >> 31 & 1)
    pred = word >> 28 & 7
    if word >> 26 & 3 == 3:
        name = 'AUIPC' if word >> 25 & 1 else 'LUI'
    else:
        name = NAME_OF_OPCODE[word >> 22 & 0x3F]
    fmt = INSTRUCTIONS[name][1]
    fields = {}
    for key, high, low, signed in FORMATS[fmt]:
        bits = high - low + 1
        value = word >> low & ((1 << bits) - 1)
        fields[key] = sign_extend(value, bits) if signed else value
    return Operation(name, end, pred, fields)


def disassemble(word):
    return decode(word).text()


# PROGRAM LAYOUT
@dataclass
class LoopBody:
    start: str
    end: str


class Program:
    def __init__(self, origin=0):
        self.location = origin
        self.slots = {}
        self.labels = {}
        self.data = {}
        self.bundle_open = False
        self.serial = 0

    def here(self):
        return self.location

    def label(self, name=None):
        if name is None:
            name = self.unique('label')
        if name in self.labels:
            raise AssemblyError(f'label {name} defined twice')
        self.labels[name] = self.location
        return name

    def unique(self, stem):
        self.serial += 1
        return f'.{stem}{self.serial}'

    def org(self, address):
        if self.bundle_open:
            raise AssemblyError(f'org 0x{address:x} inside an open bundle')
        if address % 4:
            raise AssemblyError(f'org 0x{address:x} is not word aligned')
        self.location = address

    def align(self, boundary=LINE_BYTES):
        if self.bundle_open:
            raise AssemblyError(f'align at 0x{self.location:x} inside an open bundle')
        while self.location % boundary:
            self.nop()

    def emit(self, name, end=True, pred=0, **fields):
        if self.location in self.slots or self.location in self.data:
            raise AssemblyError(f'address 0x{self.location:x} used twice')
        self.slots[self.location] = (name, end, pred, fields)
        self.location += 4
        self.bundle_open = not end
        return self.location - 4

    def raw(self, word):
        return self.emit(None, word >> 31 & 1, 0, word=word)

    def words(self, address, values):
        for offset, value in enumerate(values):
            where = address + 4 * offset
            if where in self.data or where in self.slots:
                raise AssemblyError(f'address 0x{where:x} used twice')
            self.data[where] = value & 0xFFFFFFFF

    def address_of(self, target):
        if isinstance(target, str):
            if target not in self.labels:
                raise AssemblyError(f'undefined label {target}')
            return self.labels[target]
        return target

    def resolve(self, address, name, fields):
        fields = dict(fields)
        if 'target' in fields:
            distance = self.address_of(fields.pop('target')) - address
            if distance % 4:
                raise AssemblyError(f'branch at 0x{address:x} to an unaligned target')
            fields['imm'] = distance // 4
        if name == 'LOOP' and 'body_end' in fields:
            start = (address & ~(LINE_BYTES - 1)) + LINE_BYTES
            lines, rest = divmod(self.address_of(fields.pop('body_end')) - start, LINE_BYTES)
            if rest:
                raise AssemblyError(f'loop at 0x{address:x} has a body that is not whole lines')
            fields['imm'] = lines
        return fields

    def assemble(self):
        if self.bundle_open:
            raise AssemblyError(f'program ends inside an open bundle at 0x{self.location:x}')
        memory = dict(self.data)
        for address, (name, end, pred, fields) in sorted(self.slots.items()):
            if name is None:
                memory[address] = fields['word']
            else:
                memory[address] = encode(name, end, pred, **self.resolve(address, name, fields))
        return memory

    def image(self, size=0x10000):
        image = bytearray(size)
        for address, word in self.assemble().items():
            if not 0 <= address <= size - 4:
                raise AssemblyError(f'address 0x{address:x} outside the memory')
            image[address:address + 4] = word.to_bytes(4, 'little')
        return image

    # INTEGER OPERATIONS
    def nop(self, end=True, pred=0):
        return self.emit('NOP', end, pred)

    def halt(self, end=True, pred=0):
        return self.emit('HALT', end, pred)

    def alu(self, funct, rd, rs1, rs2, end=True, pred=0):
        return self.emit('OP', end, pred, rd=rd, rs1=rs1, rs2=rs2, funct=FUNCTS.index(funct.upper()))

    def immediate(self, name, rd, rs1, imm, end=True, pred=0):
        return self.emit(name, end, pred, rd=rd, rs1=rs1, imm=imm)

    def lui(self, rd, imm, end=True, pred=0):
        return self.emit('LUI', end, pred, rd=rd, imm=imm & 0xFFFFF)

    def auipc(self, rd, imm, end=True, pred=0):
        return self.emit('AUIPC', end, pred, rd=rd, imm=imm & 0xFFFFF)

    def li(self, rd, value, pred=0):
        value &= 0xFFFFFFFF
        signed = sign_extend(value, 32)
        if -2048 <= signed < 2048:
            self.addi(rd, 0, signed, pred=pred)
            return
        upper = ((value + 0x800) >> 12) & 0xFFFFF
        lower = sign_extend(value - (upper << 12), 12)
        self.lui(rd, upper, pred=pred)
        if lower:
            self.addi(rd, rd, lower, pred=pred)

    def load(self, name, rd, rs1, imm, nx=False, end=True, pred=0):
        return self.emit(name, end, pred, rd=rd, rs1=rs1, nx=int(nx), imm=imm)

    def store(self, name, rs2, rs1, imm, end=True, pred=0):
        return self.emit(name, end, pred, rs2=rs2, rs1=rs1, imm=imm)

    def branch(self, name, rs1, rs2, target, end=True, pred=0):
        return self.emit(name, end, pred, rs1=rs1, rs2=rs2, target=target)

    def jal(self, rd, target, end=True, pred=0):
        return self.emit('JAL', end, pred, rd=rd, target=target)

    def jalr(self, rd, rs1, imm=0, end=True, pred=0):
        return self.emit('JALR', end, pred, rd=rd, rs1=rs1, imm=imm)

    def pcmp(self, cond, pd, pn, rs1, rs2, end=True, pred=0):
        if isinstance(cond, str):
            cond = CONDITIONS.index(cond.upper())
        return self.emit('PCMP', end, pred, rs1=rs1, rs2=rs2, pd=pd, pn=pn, cond=cond)

    def mtm(self, md, rs1, end=True, pred=0):
        return self.emit('MTM', end, pred, rd=md, rs1=rs1)

    def mfm(self, rd, ma, end=True, pred=0):
        return self.emit('MFM', end, pred, rd=rd, rs1=ma)

    def spop(self, md, high, end=True, pred=0):
        return self.emit('SPOP', end, pred, rd=md, imm=int(high))

    def loop_op(self, rs1, lines, end=True, pred=0):
        if isinstance(lines, str):
            return self.emit('LOOP', end, pred, rs1=rs1, body_end=lines)
        return self.emit('LOOP', end, pred, rs1=rs1, imm=lines)

    @contextmanager
    def loop(self, rs1, pred=0):
        body = LoopBody(self.unique('body'), self.unique('after'))
        self.loop_op(rs1, body.end, pred=pred)
        self.align()
        self.label(body.start)
        yield body
        self.align()
        if self.location == self.labels[body.start]:
            raise AssemblyError(f'loop body at {body.start} is empty')
        self.label(body.end)

    def icinv(self, rs1, imm=0, end=True, pred=0):
        return self.emit('ICINV', end, pred, rs1=rs1, imm=imm)

    def dcwbi(self, rs1, imm=0, end=True, pred=0):
        return self.emit('DCWBI', end, pred, rs1=rs1, imm=imm)

    def rdstat(self, rd, clear=False, end=True, pred=0):
        return self.emit('RDSTAT', end, pred, rd=rd, imm=int(clear))

    # MEDIA OPERATIONS
    def media(self, name, md, ma, mb, end=True, pred=0):
        return self.emit(name, end, pred, md=md, ma=ma, mb=mb)

    def shift(self, name, md, ma, sh, end=True, pred=0):
        return self.emit(name, end, pred, md=md, ma=ma, sh=sh)

    def mac(self, acc, ma, mb, end=True, pred=0):
        return self.emit('MAC', end, pred, acc=acc, ma=ma, mb=mb)

    def aclr(self, acc, end=True, pred=0):
        return self.emit('ACLR', end, pred, acc=acc)

    def ext(self, md, acc, sh, end=True, pred=0):
        return self.emit('EXT', end, pred, md=md, acc=acc, sh=sh)

    def spush(self, ma, mb, end=True, pred=0):
        return self.emit('SPUSH', end, pred, ma=ma, mb=mb)

    def mmov(self, md, ma, end=True, pred=0):
        return self.emit('MMOV', end, pred, md=md, ma=ma)


# SHORT FORMS
def _register_short_forms():
    for funct in FUNCTS:
        def alu_form(self, rd, rs1, rs2, end=True, pred=0, funct=funct):
            return self.alu(funct, rd, rs1, rs2, end, pred)
        setattr(Program, funct.lower() + ('_' if funct in ('AND', 'OR') else ''), alu_form)
    for name in ('ADDI', 'SLTI', 'SLTIU', 'XORI', 'ORI', 'ANDI', 'SLLI', 'SRLI', 'SRAI'):
        def immediate_form(self, rd, rs1, imm, end=True, pred=0, name=name):
            return self.immediate(name, rd, rs1, imm, end, pred)
        setattr(Program, name.lower(), immediate_form)
    for name in ('LB', 'LH', 'LW', 'LBU', 'LHU', 'MLW'):
        def load_form(self, rd, rs1, imm=0, nx=False, end=True, pred=0, name=name):
            return self.load(name, rd, rs1, imm, nx, end, pred)
        setattr(Program, name.lower(), load_form)
    for name in ('SB', 'SH', 'SW', 'MSW'):
        def store_form(self, rs2, rs1, imm=0, end=True, pred=0, name=name):
            return self.store(name, rs2, rs1, imm, end, pred)
        setattr(Program, name.lower(), store_form)
    for name in ('BEQ', 'BNE', 'BLT', 'BGE', 'BLTU', 'BGEU'):
        def branch_form(self, rs1, rs2, target, end=True, pred=0, name=name):
            return self.branch(name, rs1, rs2, target, end, pred)
        setattr(Program, name.lower(), branch_form)
    for name in ('ADDH', 'SUBH'):
        def media_form(self, md, ma, mb, end=True, pred=0, name=name):
            return self.media(name, md, ma, mb, end, pred)
        setattr(Program, name.lower(), media_form)
    for name in ('SLLH', 'SRLH', 'SRAH'):
        def shift_form(self, md, ma, sh, end=True, pred=0, name=name):
            return self.shift(name, md, ma, sh, end, pred)
        setattr(Program, name.lower(), shift_form)


_register_short_forms()
