import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / 'model'))

from vdsp_asm import (INSTRUCTIONS, FORMATS, AssemblyError, Program, decode, encode,  # noqa: E402
                      sign_extend)
from vdsp_model import (Model, ModelError, HALT_OP, ILLEGAL, LOAD_FAULT, STORE_FAULT,  # noqa: E402
                        FETCH_FAULT, extract_lane)
import gen_cases  # noqa: E402

MASK40 = (1 << 40) - 1


def run(build, media_regs=32, copy_back=False, stream_in=(), resumes=0):
    program = Program()
    build(program)
    model = Model(program.image(), stream_in, copy_back, media_regs)
    model.x = [0] * 32
    model.m = [0] * media_regs
    model.p = [True] + [False] * 7
    model.acc = [(0, 0)] * 8
    model.run(max_bundles=20_000, resumes=resumes)
    return model, program


def lanes(word):
    return sign_extend(word, 16), sign_extend(word >> 16, 16)


# ENCODING
@pytest.mark.parametrize('word, name, end, pred, fields', [
    (0x80422180, 'OP', True, 0, {'rd': 1, 'rs1': 2, 'rs2': 3, 'funct': 0}),
    (0x3C512345, 'LUI', False, 3, {'rd': 5, 'imm': 0x12345}),
    (0x8FFFFFFF, 'AUIPC', True, 0, {'rd': 31, 'imm': 0xFFFFF}),
    (0x80820FFF, 'ADDI', True, 0, {'rd': 1, 'rs1': 0, 'imm': -1}),
    (0x834C7802, 'LW', True, 0, {'rd': 6, 'rs1': 7, 'nx': 1, 'imm': 2}),
    (0x84CA2FFC, 'SW', True, 0, {'rs2': 5, 'rs1': 2, 'imm': -4}),
    (0x86C3FFFF, 'JAL', True, 0, {'rd': 1, 'imm': -1}),
    (0x874A6290, 'PCMP', True, 0, {'rs1': 5, 'rs2': 6, 'pd': 1, 'pn': 2, 'cond': 2}),
    (0x8AE81100, 'MAC', True, 0, {'acc': 5, 'ma': 1, 'mb': 2}),
    (0x7B478027, 'EXT', False, 7, {'md': 3, 'acc': 6, 'sh': 39}),
])
def test_hand_encoded_words(word, name, end, pred, fields):
    assert encode(name, end, pred, **fields) == word
    operation = decode(word)
    assert (operation.name, operation.end, operation.pred) == (name, end, pred)
    assert operation.fields == fields


def test_round_trip_of_every_operation():
    generator = random.Random(7)
    for name, (_, fmt, _, _) in INSTRUCTIONS.items():
        for _ in range(50):
            fields = {}
            for key, high, low, signed in FORMATS[fmt]:
                bits = high - low + 1
                if signed:
                    fields[key] = generator.randrange(-(1 << (bits - 1)), 1 << (bits - 1))
                else:
                    fields[key] = generator.randrange(1 << bits)
            end = generator.random() < 0.5
            pred = generator.randrange(8)
            operation = decode(encode(name, end, pred, **fields))
            assert (operation.name, operation.end, operation.pred, operation.fields) == (name, end, pred, fields)


def test_encoder_rejects_fields_that_do_not_fit():
    with pytest.raises(AssemblyError):
        encode('ADDI', rd=1, rs1=0, imm=2048)
    with pytest.raises(AssemblyError):
        encode('LW', rd=1, rs1=0, imm=1024)
    with pytest.raises(AssemblyError):
        encode('EXT', md=1, acc=8, sh=0)


def test_loop_body_is_aligned_and_counted():
    program = Program()
    program.addi(1, 0, 3)
    with program.loop(1) as body:
        for _ in range(5):
            program.nop()
    memory = program.assemble()
    assert program.labels[body.start] == 16
    assert program.labels[body.end] == 48
    assert decode(memory[4]).name == 'LOOP'
    assert decode(memory[4]).imm == 2


# EXTRACT AND ACCUMULATE
@pytest.mark.parametrize('accumulator, sh, expected', [
    (3, 1, 2),
    (-3, 1, -1),
    (1, 1, 1),
    (-1, 1, 0),
    (6, 2, 2),
    (-6, 2, -1),
    (10, 2, 3),
    (-10, 2, -2),
    (5, 2, 1),
    (-7, 2, -2),
    (-3962745, 7, -30959),
    (65533, 1, 32767),
    (65535, 1, 32767),
    (-65537, 1, -32768),
    (-65539, 1, -32768),
    (32768, 0, 32767),
    (-32769, 0, -32768),
    ((1 << 39) - 1, 1, 32767),
    ((1 << 39) - 1, 39, 1),
    (-(1 << 39), 39, -1),
    ((1 << 38) - 1, 39, 0),
    (1 << 38, 39, 1),
])
def test_extract_rounds_half_up_and_saturates(accumulator, sh, expected):
    assert extract_lane(accumulator & MASK40, sh) == expected


def test_mac_and_ext_in_a_program():
    def build(a):
        a.li(1, 0x7FFF8000)
        a.li(2, 0xFFFF0003)
        a.mtm(1, 1)
        a.mtm(2, 2)
        a.aclr(5)
        a.mac(5, 1, 2)
        a.mac(5, 1, 2)
        a.ext(3, 5, 1)
        a.halt()
    model, _ = run(build)
    assert lanes(model.m[3]) == (-32768, -32767)
    assert model.acc[5] == ((-196608) & MASK40, (-65534) & MASK40)


def test_mac_wraps_at_two_to_the_forty():
    def build(a):
        a.li(1, 0x80008000)
        a.mtm(1, 1)
        a.aclr(0)
        a.li(5, 128)
        with a.loop(5):
            for _ in range(4):
                a.mac(0, 1, 1)
        a.ext(2, 0, 24)
        a.ext(3, 0, 39)
        a.li(5, 128)
        with a.loop(5):
            for _ in range(4):
                a.mac(0, 1, 1)
        a.ext(4, 0, 0)
        a.halt()
    model, _ = run(build)
    assert lanes(model.m[2]) == (-32768, -32768)
    assert lanes(model.m[3]) == (-1, -1)
    assert model.acc[0] == (0, 0)
    assert model.m[4] == 0
    assert model.macs == 2048


def test_media_lanes_wrap_and_shift():
    def build(a):
        a.li(1, 0x7FFF8000)
        a.li(2, 0x0001FFFF)
        a.mtm(1, 1)
        a.mtm(2, 2)
        a.addh(3, 1, 2)
        a.subh(4, 1, 2)
        a.srah(5, 1, 15)
        a.srlh(6, 1, 15)
        a.sllh(7, 2, 15)
        a.halt()
    model, _ = run(build)
    assert model.m[3] == 0x80007FFF
    assert model.m[4] == 0x7FFE8001
    assert model.m[5] == 0x0000FFFF
    assert model.m[6] == 0x00000001
    assert model.m[7] == 0x80008000


# BUNDLE RULES
def illegal(build, media_regs=32):
    def program(a):
        a.li(10, 0x4000)
        a.li(11, 0x1234)
        a.label('bundle')
        build(a)
        a.sw(11, 10, 8)
        a.halt()
    model, assembled = run(program, media_regs)
    assert model.cause == ILLEGAL
    assert model.halt_address == assembled.labels['bundle']
    assert model.read(0x4000, 4) == 0
    assert model.read(0x4008, 4) == 0
    assert model.x[5] == 0
    return model.illegal_rules


ILLEGAL_BUNDLES = [
    ('no end bit', 1, lambda a: (a.addi(5, 0, 1, end=False), a.sw(11, 10, 0, end=False),
                                 a.addh(1, 2, 3, end=False), a.mmov(2, 3, end=False), a.nop())),
    ('three integer', 2, lambda a: (a.addi(5, 0, 1, end=False), a.nop(end=False), a.sw(11, 10, 0))),
    ('three media', 2, lambda a: (a.sllh(1, 2, 1, end=False), a.mmov(2, 3, end=False), a.srah(3, 4, 2))),
    ('two memory', 3, lambda a: (a.lw(5, 10, 0, end=False), a.sw(11, 10, 0, pred=3))),
    ('five media reads', 4, lambda a: (a.msw(7, 10, 0, end=False), a.mac(0, 1, 2, end=False), a.mac(4, 3, 4))),
    ('two media readers', 4, lambda a: (a.mfm(5, 1, end=False), a.msw(2, 10, 0))),
    ('M1 reads two beside a reader', 4, lambda a: (a.ext(6, 0, 0, end=False), a.mac(4, 1, 2, end=False),
                                                   a.msw(3, 10, 0))),
    ('two media writers', 5, lambda a: (a.mlw(1, 10, 0, end=False), a.mtm(2, 5, end=False),
                                        a.addh(3, 1, 2, end=False), a.addh(4, 3, 5))),
    ('two accumulators in M0', 6, lambda a: (a.mac(0, 1, 2, end=False), a.aclr(3))),
    ('two accumulators in M1', 6, lambda a: (a.ext(1, 7, 0, end=False), a.mac(4, 1, 2, pred=2))),
    ('funct 10', 7, lambda a: a.emit('OP', rd=5, rs1=1, rs2=2, funct=10)),
    ('funct 15', 7, lambda a: a.emit('OP', rd=5, rs1=1, rs2=2, funct=15)),
    ('PCMP cond 6', 7, lambda a: a.pcmp(6, 1, 2, 0, 0)),
    ('PCMP cond 7', 7, lambda a: a.pcmp(7, 1, 2, 0, 0)),
    ('PCMP pd equals pn', 7, lambda a: a.pcmp('EQ', 4, 4, 0, 0)),
    ('LOOP of no lines', 7, lambda a: a.loop_op(0, 0)),
    ('EXT shift 40', 7, lambda a: a.ext(1, 0, 40)),
    ('LOOP beside a branch', 8, lambda a: (a.loop_op(0, 1, end=False), a.beq(0, 0, 0, pred=4))),
    ('HALT beside JAL', 8, lambda a: (a.halt(end=False), a.jal(0, 0))),
    ('two HALTs', 8, lambda a: (a.halt(end=False), a.halt())),
    ('ICINV beside JALR', 8, lambda a: (a.icinv(10, 0, end=False), a.jalr(0, 0, 0))),
]


@pytest.mark.parametrize('title, rule, build', ILLEGAL_BUNDLES, ids=[entry[0] for entry in ILLEGAL_BUNDLES])
def test_each_illegal_rule_fires_alone(title, rule, build):
    assert illegal(build) == [rule]


def test_media_field_beyond_the_file_is_illegal():
    assert illegal(lambda a: a.mmov(16, 1), media_regs=16) == [7]
    assert illegal(lambda a: a.msw(20, 10, 0), media_regs=16) == [7]
    model, _ = run(lambda a: (a.mmov(16, 1), a.halt()))
    assert model.cause == HALT_OP


def test_rule_nine_bundle_past_the_loop_body():
    def build(a):
        a.li(5, 3)
        a.loop_op(5, 1)
        a.align()
        a.addi(6, 6, 1)
        a.nop()
        a.nop()
        a.label('bundle')
        a.sw(6, 10, 0, end=False)
        a.nop()
        a.halt()
    model, program = run(build)
    assert model.cause == ILLEGAL
    assert model.illegal_rules == [9]
    assert model.halt_address == program.labels['bundle']
    assert model.x[6] == 1


def test_legal_full_bundles():
    def build(a):
        a.li(10, 0x4000)
        a.mlw(1, 10, 0, end=False)
        a.addi(5, 5, 1, end=False)
        a.mac(0, 2, 3, end=False)
        a.mac(4, 4, 5)
        a.msw(1, 10, 0, end=False)
        a.ext(2, 4, 0, end=False)
        a.mac(0, 1, 2)
        a.addh(1, 2, 3, end=False)
        a.mac(4, 4, 5)
        a.mfm(6, 1, end=False)
        a.mmov(7, 1, end=False)
        a.mac(0, 2, 3)
        a.halt()
    model, _ = run(build)
    assert model.cause == HALT_OP


# LOOPS
def loop_program(count, lines=1):
    def build(a):
        a.li(5, count)
        with a.loop(5):
            for _ in range(4 * lines - 1):
                a.nop()
            a.addi(6, 6, 1)
        a.addi(7, 7, 1)
        a.halt()
    return build


@pytest.mark.parametrize('count, passes', [(0, 0), (1, 1), (2, 2), (7, 7)])
def test_loop_runs_count_passes(count, passes):
    model, _ = run(loop_program(count))
    assert (model.x[6], model.x[7]) == (passes, 1)
    assert model.loop is None


def test_branch_at_the_end_of_the_body_keeps_the_count():
    bodies = []

    def build(a):
        a.li(5, 10)
        with a.loop(5) as body:
            a.addi(6, 6, 1)
            a.xori(8, 8, 1)
            for _ in range(29):
                a.nop()
            a.bne(8, 0, body.start)
        bodies.append(body)
        a.halt()
    model, program = run(build)
    body = bodies[0]
    assert program.labels[body.end] - program.labels[body.start] == 8 * 16
    assert model.x[6] == 20


def test_branch_out_of_the_body_clears_the_loop():
    def build(a):
        a.li(5, 50)
        a.li(7, 3)
        with a.loop(5):
            a.label('again')
            a.addi(6, 6, 1)
            a.beq(6, 7, 'out')
        a.halt()
        a.label('out')
        a.jal(0, 'again')
    model, _ = run(build)
    assert model.x[6] == 4
    assert model.loop is None


def test_loop_inside_a_loop_replaces_it():
    def build(a):
        a.li(5, 5)
        a.li(9, 3)
        with a.loop(5):
            a.addi(6, 6, 1)
            with a.loop(9):
                a.addi(7, 7, 1)
            a.addi(8, 8, 1)
        a.halt()
    model, _ = run(build)
    assert (model.x[6], model.x[7], model.x[8]) == (1, 3, 1)


def test_halt_in_a_loop_resumes_at_the_wrap():
    def build(a):
        a.li(5, 3)
        with a.loop(5):
            a.addi(6, 6, 1)
            a.nop()
            a.nop()
            a.halt()
        a.halt()
    model, _ = run(build, resumes=3)
    assert model.x[6] == 3
    assert [cause for cause, _ in model.halts] == [HALT_OP] * 4


# WRITE PRIORITY
def test_write_priority_in_one_bundle():
    def build(a):
        a.li(10, 0x4000)
        a.li(11, 0x55)
        a.sw(11, 10, 0)
        a.li(1, 0x11)
        a.mtm(1, 1)
        a.addi(5, 0, 1, end=False)
        a.addi(5, 0, 2)
        a.addi(6, 5, 10, end=False)
        a.addi(5, 0, 3)
        a.pcmp('EQ', 1, 2, 0, 0, end=False)
        a.pcmp('NE', 1, 0, 0, 0)
        a.mlw(2, 10, 0, end=False)
        a.mmov(2, 1, end=False)
        a.addh(2, 1, 1)
        a.ext(3, 4, 0, end=False)
        a.mmov(3, 1)
        a.mmov(4, 1, end=False)
        a.ext(4, 0, 0)
        a.halt()
    model, _ = run(build)
    assert model.x[5] == 3
    assert model.x[6] == 12
    assert model.p[1] is False and model.p[2] is False
    assert model.m[2] == 0x55
    assert model.m[3] == 0
    assert model.m[4] == 0x11


def test_earlier_taken_branch_wins_and_both_link():
    def build(a):
        a.jal(1, 'first', end=False)
        a.jal(2, 'second')
        a.label('second')
        a.addi(3, 0, 2)
        a.halt()
        a.label('first')
        a.addi(3, 0, 1)
        a.halt()
    model, _ = run(build)
    assert model.x[3] == 1
    assert model.x[1] == model.x[2] == 8


def test_operands_are_read_before_writes():
    model, _ = run(lambda a: (a.li(1, 5), a.li(2, 9), a.add(1, 2, 0, end=False), a.add(2, 1, 0), a.halt()))
    assert (model.x[1], model.x[2]) == (9, 5)


def test_predicate_false_changes_nothing():
    def build(a):
        a.li(10, 0x4001)
        a.sw(10, 10, 0, pred=1)
        a.lw(5, 10, 0, pred=1)
        a.halt(pred=1)
        a.jal(6, 'away', pred=1)
        a.spush(1, 1, pred=1)
        a.addi(7, 0, 1)
        a.halt()
        a.label('away')
        a.halt()
    model, _ = run(build)
    assert model.cause == HALT_OP and model.x[7] == 1 and model.x[6] == 0
    assert model.stream_out == [] and not model.stored_words


# FAULTS AND MEMORY
@pytest.mark.parametrize('name, offset, cause', [
    ('LW', 2, LOAD_FAULT), ('LH', 1, LOAD_FAULT), ('LHU', 3, LOAD_FAULT), ('MLW', 1, LOAD_FAULT),
    ('SW', 2, STORE_FAULT), ('SH', 1, STORE_FAULT), ('MSW', 3, STORE_FAULT),
    ('LB', 1, HALT_OP), ('SB', 3, HALT_OP), ('SH', 2, HALT_OP),
])
def test_misaligned_access_halts_precisely(name, offset, cause):
    def build(a):
        a.li(10, 0x4000)
        a.label('bundle')
        a.addi(5, 0, 1, end=False)
        if name in ('SB', 'SH', 'SW', 'MSW'):
            a.store(name, 10, 10, offset)
        else:
            a.load(name, 6, 10, offset)
        a.halt()
    model, program = run(build)
    assert model.cause == cause
    if cause == HALT_OP:
        assert model.x[5] == 1
    else:
        assert model.halt_address == program.labels['bundle']
        assert model.x[5] == 0 and not model.stored_words


def test_non_excepting_loads_give_zero_and_set_the_flag():
    def build(a):
        a.li(10, 0x4000)
        a.li(11, 0xF000)
        a.li(5, 7)
        a.lw(5, 10, 2, nx=True)
        a.rdstat(6, clear=True)
        a.li(7, 7)
        a.lbu(7, 11, 3, nx=True)
        a.rdstat(8)
        a.lw(9, 11, 0)
        a.halt()
    model, _ = run(build)
    assert (model.x[5], model.x[6], model.x[7], model.x[8]) == (0, 1, 0, 1)
    assert model.cause == LOAD_FAULT


def test_store_to_the_error_region_sets_the_write_flag():
    model, _ = run(lambda a: (a.li(10, 0x1F000), a.sw(10, 10, 4), a.rdstat(5), a.halt()))
    assert model.cause == HALT_OP and model.x[5] == 2 and model.flags == 2
    assert model.read(0xF004, 4) == 0


def test_jump_into_the_error_region_is_a_fetch_fault():
    model, _ = run(lambda a: (a.li(10, 0xF010), a.jalr(0, 10, 0), a.halt()))
    assert (model.cause, model.halt_address) == (FETCH_FAULT, 0xF010)


def test_copy_back_store_is_visible_after_dcwbi():
    def build(a):
        a.li(10, 0x4000)
        a.li(11, 0x1234)
        a.sw(11, 10, 0)
        a.sw(11, 10, 12)
        a.dcwbi(10, 4)
        a.halt()
    model, _ = run(build, copy_back=True)
    assert model.visible(0x4000) and model.visible(0x4004)
    assert not model.visible(0x4008) and not model.visible(0x400C)
    model, _ = run(build, copy_back=False)
    assert model.visible(0x400C)


def test_stream_pop_halves_and_push_order():
    def build(a):
        a.spop(1, False)
        a.spop(2, True)
        a.spop(3, True)
        a.spush(1, 3)
        a.halt()
    model, _ = run(build, stream_in=(0x1111222233334444, 0x5555666677778888))
    assert (model.m[1], model.m[2], model.m[3]) == (0x33334444, 0x11112222, 0x55556666)
    assert model.stream_out == [0x5555666633334444]


def test_reading_an_unwritten_register_is_an_error():
    program = Program()
    program.addi(1, 2, 0)
    program.halt()
    with pytest.raises(ModelError):
        Model(program.image()).run()


# GENERATED CASES
def test_generator_is_deterministic():
    first, _ = gen_cases.generate(32)
    second, _ = gen_cases.generate(32)
    assert first == second
    assert all(text.startswith('// generated by model/gen_cases.py\n') for text in first.values())
