import argparse
import copy
import itertools
import os
import random
from collections import deque

from havelock import TRAINED, HavelockBpu, afold9, bank_indices, fusion_index, get_counter, set_of
from workloads import FrontEnd, Branch, Program, loop_program, realistic_program, same_interleave_partner

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")
CODE_BASE = 0x2C7_4A31_0400 >> 5
LOOP_BLOCK = 0x5E1_9B20_7C60 >> 5
DEPTH = 8
SETTLE_CYCLES = 20000
WINDOW_CYCLES = 8000
STIM_FIELDS = (("rst_n", 1), ("fetch_valid", 1), ("fetch_addr", 48), ("redirect_valid", 1),
               ("redirect_addr", 48), ("redirect_hist", 128), ("update_valid", 1), ("update_addr", 48),
               ("update_hist", 128), ("update_branch", 8), ("update_taken", 8), ("update_snapshot", 32))
EXP_FIELDS = (("update_ready", 1), ("pred_valid", 1), ("pred_taken", 8), ("pred_slot", 3),
              ("pred_snapshot", 32))


def new_model(log):
    return HavelockBpu(depth=DEPTH, log=log)


def pack(values, fields):
    word = 0
    for name, width in fields:
        assert 0 <= values[name] < 1 << width, name
        word = (word << width) | values[name]
    return word


def walk_done(front):
    while front.model.walk_row is not None:
        front.cycle()


def drain(front):
    while front.backlog or front.model.queue or front.taken:
        front.cycle(fetch=False)


# Updates still waiting in the front end are dropped, as a directed case needs a quiet start.
def flush(front):
    front.backlog = deque(packet for packet in front.backlog if packet[1][2] == 0)
    drain(front)
    front.push_config(flush=1)
    drain(front)


def snapshot(a2, f_index, choice_dir, pred_dir):
    return pred_dir << 24 | choice_dir << 16 | f_index << 9 | a2


# choice and fusion rows, and the a2 of the bank rows, that a redirect to before reads now
def rows_after(front, before):
    model = front.model
    a2 = afold9(before >> 5) ^ model.key
    return a2, fusion_index(before >> 5, model.psh[set_of(before >> 5)], a2)


# A block address two earlier whose rows in one interleave no other case of the same flush uses.
def fresh_before(front, rng, interleave, used, addrs):
    while True:
        before = rng.getrandbits(43) << 5
        a2, f_index = rows_after(front, before)
        if a2 & 1 == interleave and a2 not in used and f_index not in used \
                and set_of(before >> 5) not in [set_of(addr >> 5) for addr in addrs]:
            used |= {a2, f_index}
            return before, a2, f_index


# A redirect whose first block, with no branches, is the only one fetched.
def probe(front, addr, before, history):
    front.jump(Program(0), addr, before, history)
    front.cycle(fetch=False)
    front.cycle()
    front.run(4, fetch=0.0)


# A probe whose read comes in the first cycle that starts with ready(model) true, found by running
# a copy of the model ahead.
def probe_when(front, addr, before, history, ready):
    trial = copy.deepcopy(front)
    wait = 0
    while not ready(trial.model):
        trial.cycle(fetch=False)
        wait += 1
        assert wait < 100, "the probe's cycle never comes"
    assert wait > 0
    front.run(wait - 1, fetch=0.0)
    probe(front, addr, before, history)


# whether a unit holds a row trained and dirty in a buffer row, with no update pending
def holds_dirty(unit, interleave, index, row=None):
    rows = unit.buffers[interleave]
    return not unit.pending and any(
        rows[k].state == TRAINED and rows[k].dirty and rows[k].index == index
        for k in range(len(rows)) if row is None or k == row)


# The first block after a redirect fills its bank entries while H still holds redirect_hist, so its
# h2 is bit 1 of it, where every later fill takes bit 0. Its rows are trained so that the counter
# that bit 0 would pick predicts the branch slot not taken and the right one predicts it taken.
def h2_after_redirect(front, before, addr, history, slot):
    block = addr >> 5
    assert history & 1 != history >> 1 & 1 and (addr >> 2) & 7 <= slot
    assert set_of(block) != set_of(before >> 5)
    front.program.add(block, [Branch(slot, "biased", CODE_BASE << 5, bias=1.0)])

    flush(front)

    a2, f_index = rows_after(front, before)
    wrong = history & ~3 | (history & 1) * 3
    for _ in range(2):
        front.push_update(addr, wrong, 1 << slot, 0, snapshot(a2, f_index, 0xFF, 0))
    for _ in range(3):
        front.push_update(addr, history, 1 << slot, 1 << slot, snapshot(a2, f_index, 0xFF, 0))
    drain(front)
    front.run(20, fetch=0.0)

    front.jump(front.program, addr, before, history)
    front.run(60)


# Every NT counter of one row takes one taken step from its walk value, which leaves its upper bit
# at 0, and a probe whose choice counter picks NT reads it back. The steps train fusion counter 0
# taken, while the counters of one set segment bit keep their walk value, so a segment bit read
# as 1 clears the slot's prediction.
def nt_step_sweep(front, before, addrs, history):
    assert [(addr >> 5) & 3 for addr in addrs] == [0, 1] and all(addr & 0x1C == 0 for addr in addrs)
    assert set_of(before >> 5) not in [set_of(addr >> 5) for addr in addrs]
    flush(front)

    a2, f_index = rows_after(front, before)
    for addr in addrs:
        for _ in range(2):
            front.push_update(addr, history, 0xFF, 0, snapshot(a2, f_index, 0xFF, 0xFF))
    selects = [history & ~3 | select >> 2 | (select >> 1 & 1) << 1 for select in range(8)]
    for select in range(8):
        front.push_update(addrs[select & 1], selects[select], 0xFF, 0xFF, snapshot(a2, f_index, 0, 0xFF))
    drain(front)

    for select in range(8):
        probe(front, addrs[select & 1], before, selects[select])


# Each counter of one bank table in one row takes two steps away from its walk value, one counter
# select after the other, and a probe reads it back after its steps. T counters go from 11 to 01
# behind fusion counter 0 trained taken, and NT counters from 00 to 10 behind choice counters
# walked to 00 and fusion counter 15 trained taken. A bank that misses a step picks a fusion
# counter still at 01. The selects are stepped upward in one row and downward in another, because
# a counter that steps under an earlier select than its own is already moved when its probe comes.
# Each counter then takes one step back and is probed again, which shows a lower bit that the first
# probe cannot see (T at 00 in place of 01, NT at 11 in place of 10). The T probe expects fusion
# counter 15, which the steps have walked to 00, so it sees this only when every bank has the fault.
# For NT a step of T counter 0 brings fusion counter 15 to 01 before the probe, and two more train
# it back to 11 after it.
def bank_step_sweep(front, addrs, history, rng):
    assert [(addr >> 5) & 3 for addr in addrs] == [0, 1] and all(addr & 0x1C == 0 for addr in addrs)
    selects = [history & ~3 | select >> 2 | (select >> 1 & 1) << 1 for select in range(8)]
    flush(front)

    used = set()
    for order in (range(8), range(7, -1, -1)):
        for interleave, table in ((0, "T"), (0, "NT"), (1, "T"), (1, "NT")):
            before, a2, f_index = fresh_before(front, rng, interleave, used, addrs)
            if table == "T":
                preparation = [(addrs[1], selects[7], 0, 0xFF, 0)] * 2
                step = (0xFF, 0, 0)
            else:
                preparation = [(addr, selects[0], 0, 0, 0xFF) for addr in addrs for _ in range(2)]
                preparation += [(addrs[0], selects[0], 0xFF, 0xFF, 0xFF)] * 2
                step = (0, 0xFF, 0xFF)
            for addr, select, choice, taken, pred in preparation:
                front.push_update(addr, select, 0xFF, taken, snapshot(a2, f_index, choice, pred))
            drain(front)

            choice, taken, pred = step
            for select in order:
                addr = addrs[select & 1]
                for _ in range(2):
                    front.push_update(addr, selects[select], 0xFF, taken, snapshot(a2, f_index, choice, pred))
                drain(front)
                probe(front, addr, before, selects[select])

                if table == "T":
                    back = [(addr, selects[select], 0xFF, 0xFF, 0)]
                    restore = []
                else:
                    back = [(addr, selects[select], 0, 0, 0), (addrs[0], selects[0], 0xFF, 0, 0xFF)]
                    restore = [(addrs[0], selects[0], 0xFF, 0xFF, 0xFF)] * 2
                for other, hist, back_choice, back_taken, back_pred in back:
                    front.push_update(other, hist, 0xFF, back_taken, snapshot(a2, f_index, back_choice, back_pred))
                drain(front)
                probe(front, addr, before, selects[select])
                for other, hist, back_choice, back_taken, back_pred in restore:
                    front.push_update(other, hist, 0xFF, back_taken, snapshot(a2, f_index, back_choice, back_pred))


# Each bank counter of one row is trained toward taken once more after it has saturated at 11,
# one counter select after the other, and a probe reads it back, so a counter that wraps from 11
# to 00 shows. T counters start at 11, NT counters take three steps from 00 first, behind choice
# counters walked to 00. Fusion counter 15 is trained taken and fusion counter 0 stays at or
# returns to 01, so a wrap in every bank moves the prediction from fusion counter 15 to fusion
# counter 0. The first two NT steps train fusion counter 0 taken, so two updates under a history
# that names other bank rows, still at 00, train it back before the last step.
def saturation_sweep(front, addrs, history, rng):
    assert [(addr >> 5) & 3 for addr in addrs] == [0, 1] and all(addr & 0x1C == 0 for addr in addrs)
    selects = [history & ~3 | select >> 2 | (select >> 1 & 1) << 1 for select in range(8)]
    flush(front)

    used = set()
    for interleave, table in ((0, "T"), (0, "NT"), (1, "T"), (1, "NT")):
        before, a2, f_index = fresh_before(front, rng, interleave, used, addrs)
        preparation = [(addrs[0], selects[0], 0xFF, 0xFF, 0xFF)] * 2
        if table == "NT":
            preparation = [(addr, selects[0], 0, 0, 0xFF) for addr in addrs for _ in range(2)] + preparation
        for addr, select, choice, taken, pred in preparation:
            front.push_update(addr, select, 0xFF, taken, snapshot(a2, f_index, choice, pred))
        drain(front)

        choice = 0xFF if table == "T" else 0
        other_rows = sum(1 << (32 * segment + 8) for segment in range(4))
        for select in range(8):
            addr = addrs[select & 1]
            if table == "NT":
                for _ in range(3):
                    front.push_update(addr, selects[select], 0xFF, 0xFF, snapshot(a2, f_index, 0, 0xFF))
                for _ in range(2):
                    front.push_update(addr, selects[select] ^ other_rows, 0xFF, 0, snapshot(a2, f_index, 0, 0))
            front.push_update(addr, selects[select], 0xFF, 0xFF, snapshot(a2, f_index, choice, 0xFF))
            drain(front)
            probe(front, addr, before, selects[select])


# Each fusion counter of one row steps 01, 10, 11, 10, 01 under segment enables that make its
# number the segment bits, and a probe with the same enables reads it at 10 and at 01. The steps
# share two T counter selects, so every T counter on the way stays at 10 or 11 and its upper bit
# equals the enable. The read at 10 meets the row trained and dirty in the fusion unit, so it is a
# prediction write there and the row buffer fills from the written row.
def fusion_step_sweep(front, before, addr, history):
    assert addr & 0x1C == 0 and set_of(before >> 5) != set_of(addr >> 5)
    flush(front)

    a2, f_index = rows_after(front, before)
    low, high = history & ~3, history & ~3 | 2
    for segments in range(16):
        front.push_config(segments=segments)
        for taken, select in ((0xFF, low), (0xFF, high), (0, low)):
            front.push_update(addr, select, 0xFF, taken, snapshot(a2, f_index, 0xFF, 0))
        probe_when(front, addr, before, low, lambda model: holds_dirty(model.units[5], f_index & 1, f_index)
                   and any(row.index == f_index and get_counter(row.data["fusion"], 2 * segments) == 2
                           for row in model.units[5].buffers[f_index & 1] if row.state == TRAINED))
        drain(front)
        front.push_update(addr, high, 0xFF, 0, snapshot(a2, f_index, 0xFF, 0))
        drain(front)
        probe(front, addr, before, low)
    front.push_config()
    drain(front)


# A prediction read of a row that a write-back buffer row holds trained and dirty takes that row
# from the buffer, and writes it in place of the read when it is the lowest trained dirty row.
# While lower rows still wait for their writes, the prediction only reads the row from the buffer.
# For each buffer row k of both interleaves and each bank table, the probe
# row is prepared first. Then k other rows are made dirty and two steps of one counter of the probe
# row follow, so that row takes buffer row k. The first probe is redirected so that its read meets
# that row in every bank before the idle writes reach it, and the second probe reads the written
# row back from the macros. After an NT case, two steps of T counter 0 bring fusion counter 15 down
# to 01, and probes read the seven NT counters that were not stepped, which the walk left at 00, so
# a buffer row that sets a bit of the written row picks a fusion counter that is not taken. These
# probes need the choice counters of A[6:5] = 1 at 00 too.
def prediction_write_sweep(front, addr, history, rng):
    select = [history & ~3 | bits for bits in range(4)]    # counter select 0, 4, 2, 6 with A[5] = 0
    assert addr & 0x7C == 0
    flush(front)

    used = set()
    for interleave in (0, 1):
        for rows in range(4):
            for table in ("NT", "T"):
                before, a2, f_index = fresh_before(front, rng, interleave, used, [addr, addr | 0x20])

                # NT steps from 00 to 10, with the choice counters walked to 00 and fusion counter 15
                # trained taken, or T steps from 11 to 01, with fusion counter 0 trained taken. A bank
                # that reads the old counter back then picks a fusion counter still at 01.
                if table == "NT":
                    preparation = [(2, 0, 0, 0xFF)] * 2 + [(1, 0xFF, 0xFF, 0xFF)] * 2
                    steps = [(0, 0, 0xFF, 0xFF)] * 2
                else:
                    preparation = [(1, 0, 0xFF, 0), (3, 0, 0xFF, 0)]
                    steps = [(0, 0xFF, 0, 0)] * 2
                for bits, choice, taken, pred in preparation:
                    front.push_update(addr, select[bits], 0xFF, taken, snapshot(a2, f_index, choice, pred))
                if table == "NT":
                    for _ in range(2):
                        front.push_update(addr | 0x20, select[2], 0xFF, 0, snapshot(a2, f_index, 0, 0xFF))
                drain(front)

                for _ in range(rows):
                    other = min(set(range(interleave, 128, 2)) - used)
                    used.add(other)
                    front.push_update(addr, select[0], 0xFF, 0xFF, snapshot(other, other, 0, 0xFF))
                for bits, choice, taken, pred in steps:
                    front.push_update(addr, select[bits], 0xFF, taken, snapshot(a2, f_index, choice, pred))

                indices = bank_indices(a2, history)
                probe_when(front, addr, before, select[0], lambda model: all(
                    holds_dirty(bank, interleave, indices[bank.number], rows) for bank in model.units[:4]))
                drain(front)
                probe(front, addr, before, select[0])

                # other NT counters of the written row
                if table == "NT":
                    for _ in range(2):
                        front.push_update(addr, select[0], 0xFF, 0, snapshot(a2, f_index, 0xFF, 0))
                    drain(front)
                    for counter in range(1, 8):
                        probe(front, addr | (counter & 1) << 5, before, select[counter >> 2 | (counter >> 1 & 1) << 1])


# Under a one-block loop with the history at zero every cycle reads one row.
def start_one_block_loop(front, block, addr):
    program = Program(0)
    program.add(block, [Branch(7, "biased", block << 5, bias=1.0)])
    assert set_of(block) != set_of(addr >> 5)
    flush(front)
    front.offering = False
    front.switch(program, block << 5)
    front.run(160)
    assert front.model.history == 0


# Three updates of the loop's row end in a prediction write in the cycle before an update of another row starts to wait, so the
# wait counter starts from zero there and the displacement comes at a cycle that the trace fixes.
def wait_after_prediction_write(front, block, addr):
    start_one_block_loop(front, block, addr)

    a2, f_index = rows_after(front, block << 5)
    other = a2 ^ 0x40
    for _ in range(3):
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(a2, f_index, 0, 0xFF))
    front.push_update(addr, 0, 0xFF, 0xFF, snapshot(other, other & 0x7F, 0, 0xFF))
    front.run(60)
    front.offering = True


# Under a one-block loop with the history at zero, an update whose history differs from the loop's in
# segment 0 alone has the prediction's row in every unit but bank 0. Only bank 0 waits, so only its
# entries are displaced, and each prediction that meets one of them must carry no directions. Under
# full fetch an entry fills at the edge that uses it, so the edge of each displaced fill fetches
# nothing, and the entry is then used from its register at the next edge.
def one_bank_displacement(front, block, addr):
    start_one_block_loop(front, block, addr)

    a2, f_index = rows_after(front, block << 5)
    bank = front.model.units[0]
    entries = []
    for bubbles in range(2):
        front.push_update(addr, 1 << 2, 0xFF, 0xFF, snapshot(a2, f_index, 0, 0xFF))
        front.run(bubbles, fetch=0.0)
        for _ in range(60):
            front.cycle()
            if bank.fill is not None and not bank.fill[1]:
                entries.append(bank.fill[0])
                front.cycle(fetch=False)
    front.offering = True
    return entries


# Under a one-block loop with the history at zero, updates of two other rows in the loop's interleave
# are read and then written by displacements in every unit that they train, through buffer rows 0
# and 1. Their choice counters step from 10 to 01, so probes of those rows afterwards show whether
# the displacements wrote them.
def displaced_choice_write(front, block, addr):
    start_one_block_loop(front, block, addr)

    a2 = rows_after(front, block << 5)[0]
    others = [a2 ^ 0x40, a2 ^ 0x80]
    for other in others:
        front.push_update(addr, 0, 0xFF, 0, snapshot(other, other & 0x7F, 0xFF, 0xFF))
    front.run(100)
    front.offering = True
    drain(front)

    for other in others:
        before = next(candidate << 5 for candidate in itertools.count(CODE_BASE) if afold9(candidate) == other
                      and set_of(candidate) not in (set_of(block), set_of(addr >> 5)))
        probe(front, addr, before, 0)


# Under a one-block loop with the history at zero, seven updates of the loop's rows are sent as tags
# 6 to 4, each done before the next arrives. Tag 4 then has the row of tag 6 of the round before,
# which is no longer pending, so it must share the prediction's read like the others. A key change
# right behind it takes effect once it retires and shows in the a2 of every prediction after that.
def row_of_done_tag(front, block, addr):
    program = Program(0)
    program.add(block, [Branch(7, "biased", block << 5, bias=1.0)])
    assert set_of(block) != set_of(addr >> 5)
    model = front.model
    flush(front)
    for number in range((6 - model.send_count) % 8):
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(2 * number, 2 * number, 0xFF, 0))
    drain(front)
    front.offering = False
    front.switch(program, block << 5)
    front.run(160)
    assert model.history == 0 and model.send_count % 8 == 6

    a2, f_index = rows_after(front, block << 5)
    for _ in range(7):
        front.push_update(addr, 0, 0xFF, 0, snapshot(a2, f_index, 0xFF, 0))
        front.run(12)
    front.push_config(key=0x0A4)
    front.run(40)
    front.offering = True
    drain(front)


# A loop of seven blocks whose reads all fall in the O interleave, one row each, with the history at
# zero. Tag 1 has the row of the last block and arrives just after its read, tags 2 to 5 go to the E
# interleave and tag 6 to a row that no block reads. Tag 1 waits until that block is read again and
# then shares the read while tag 6 waits, and the wait counter must count that cycle. Sent two or
# more cycles later, the updates no longer meet in this way.
def shared_read_while_waiting(front, addr):
    model = front.model
    blocks = []
    candidate = LOOP_BLOCK + 0x100
    while len(blocks) < 7:
        candidate += 1
        a2, f_index = rows_after(front, candidate << 5)
        if a2 & 1 and f_index not in [rows_after(front, block << 5)[1] for block in blocks] \
                and set_of(candidate) != set_of(addr >> 5):
            blocks.append(candidate)
    program = Program(0)
    for block, following in zip(blocks, blocks[1:] + blocks[:1]):
        program.add(block, [Branch(7, "biased", following << 5, bias=1.0)])

    flush(front)
    for number in range((1 - model.send_count) % 8):
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(2 * number, 2 * number, 0xFF, 0))
    drain(front)
    front.offering = False
    front.switch(program, blocks[0] << 5)
    front.run(160)
    assert model.history == 0 and model.send_count % 8 == 1

    a2, f_index = rows_after(front, blocks[-1] << 5)
    front.push_update(addr, 0, 0xFF, 0xFF, snapshot(a2, f_index, 0xFF, 0))
    for number in range(4):
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(0x100 + 2 * number, 0x40 + 2 * number, 0xFF, 0))
    assert 0x7F not in [rows_after(front, block << 5)[1] for block in blocks]
    front.push_update(addr, 0, 0xFF, 0xFF, snapshot(0x181, 0x7F, 0xFF, 0))
    front.run(60)
    front.offering = True
    drain(front)


# An update that changes no counter leaves no row to write, so a configuration packet right behind
# it takes effect as soon as the update retires. Under a one-block loop in the other interleave the
# key, which every packet flips, shows in the a2 of every prediction read after that edge. Each
# packet also sets the segment enables that make the next update's segment bits name fusion counter
# P, which two earlier updates have trained to 11.
def unchanged_updates(front, block, addr):
    program = Program(0)
    program.add(block, [Branch(7, "biased", block << 5, bias=1.0)])
    flush(front)
    front.offering = False
    front.switch(program, block << 5)
    front.run(20)

    a2 = afold9(block) ^ 0x101
    f_index = fusion_index(block, 0, a2) ^ 0x20
    assert set_of(addr >> 5) != set_of(block) and a2 & 1 == f_index & 1 != afold9(block) & 1
    for segments in range(17):
        front.push_config(segments=segments & 0xF, key=0x0A4 * (segments & 1))
        if segments == 16:
            break
        for _ in range(2):
            front.push_update(addr, 0, 0xFF, 0xFF, snapshot(a2, f_index, 0xFF, 0))
        front.run(16)
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(a2, f_index, 0xFF, 0))
        front.run(2)
        assert not front.backlog
    front.run(30)
    drain(front)
    front.offering = True


# In a two-block loop of one interleave with the history at zero, an update of the row that the
# next cycle reads is sent just before tag 0, whose row no block uses. The older update shares that
# read while tag 0 waits, so the wait counter runs on and the displacement comes at a known cycle.
def wait_past_shared_read(front, addr):
    model = front.model
    flush(front)
    front.offering = False
    front.run(160)
    assert model.history == 0

    fillers = (7 - model.send_count) % 8
    for number in range(fillers):
        front.push_update(addr, 0, 0xFF, 0xFF, snapshot(2 * number, 2 * number, 0xFF, 0))
    drain(front)
    front.run(4)

    shared = front.block(front.position + 2)[0] >> 5
    rows = [afold9(front.block(front.position + k)[0] >> 5) ^ model.key for k in (0, 1)]
    a2, f_index = rows_after(front, shared << 5)
    other = 0x1E1 if 0x1E1 not in rows else 0x1E3
    assert a2 & 1 == other & 1 == 1 and set_of(addr >> 5) != set_of(shared)
    front.push_update(addr, 0, 0xFF, 0xFF, snapshot(a2, f_index, 0xFF, 0))
    front.push_update(addr, 0, 0xFF, 0xFF, snapshot(other, other & 0x7F, 0xFF, 0))
    front.run(60)
    front.offering = True


# The number of cycles from now to the edge that takes the next key, with the given cycles driven first
# and full fetch after them, found on a copy of the front end. The key must change at that edge.
def key_edge(front, plan, limit=200):
    trial = copy.deepcopy(front)
    for number in range(limit):
        before = trial.model.key
        trial.cycle(**(plan[number] if number < len(plan) else {}))
        if trial.model.key != before:
            return number, trial
    raise AssertionError("no key change within %d cycles" % limit)


# Key changes that take effect at a redirect's edge, at the edge after it and at the one after that.
# The edge after a redirect takes no block, so a2 keeps the redirect's fold and swaps the key in it,
# and the second read after the redirect, whose entry the second block after it takes, shows that
# a2 in its snapshot. The key change is chosen to share bits with the a2 that the redirect loads, so
# that a2 XOR the change differs from a2 OR the change, and every a2 bit is swapped out in this way
# from 1 to 0 at the edge after a redirect. The redirect cycle is found by running copies of the
# model ahead, with the key of the packet settled after it.
def key_around_redirect(front, rng):
    swapped = 0
    turn = tries = 0
    while swapped != 0x1FF or turn < 30:
        tries += 1
        assert tries < 300, "the a2 bits are not all swapped out"
        offset = turn % 3
        old = front.model.key
        assert not any(packet[1][2] == 0 for packet in front.backlog)
        front.push_config(key=old ^ 0x1FF)
        placeholder = next(packet for packet in front.backlog if packet[1][2] == 0)
        base = key_edge(front, [])[0]
        met = []
        for redirect_cycle in range(2, base + 6):
            plan = [{}] * redirect_cycle + [dict(redirect=True)]
            edge, trial = key_edge(front, plan)
            if edge != redirect_cycle + offset:
                continue
            before = trial.stim[len(front.stim) + redirect_cycle]["redirect_addr"]
            a2 = afold9(before >> 5) ^ old
            if a2:
                met.append((not (offset == 1 and a2 & ~swapped & 0x1FF), redirect_cycle, a2))

        # With no redirect that meets the key change, the packet takes a random key and the turn
        # comes again. At the edge after a redirect the new key flips the a2 bits not yet swapped out
        # there and one other a2 bit at random, and at the other two edges a random set of bits.
        if not met:
            plan = []
            change = rng.randrange(1, 512)
        else:
            redirect_cycle, a2 = min(met)[1:]
            plan = [{}] * redirect_cycle + [dict(redirect=True)]
            if offset == 1:
                change = a2 & ~swapped & 0x1FF | 1 << rng.choice([bit for bit in range(9) if a2 >> bit & 1])
                swapped |= change
            else:
                change = rng.randrange(1, 512)
            turn += 1
        addr = placeholder[1][0] ^ ((0x1FF ^ change) << 6)
        front.backlog[front.backlog.index(placeholder)] = (placeholder[0], (addr,) + placeholder[1][1:])
        edge = key_edge(front, plan)[0]
        assert not plan or edge == redirect_cycle + offset
        for inputs in plan + [{}] * (edge + 3 - len(plan)):
            front.cycle(**inputs)
        assert front.model.key == old ^ change
        front.run(rng.randint(10, 30))


# TESTS

def workload(log):
    model = new_model(log)
    program = realistic_program(110, CODE_BASE)
    front = FrontEnd(model, program, CODE_BASE << 5, seed=102)
    front.reset(4)
    walk_done(front)

    # The tables start from the walk values, so the window opens only once they have settled.
    front.run(SETTLE_CYCLES)
    window, write_fraction = measure(front, WINDOW_CYCLES)
    executed = program.executed
    print("  random branches %.3f of %d executed" % (executed["random"] / executed["all"], executed["all"]))
    return front, window, write_fraction


# A second program of the same generator, whose rate is among the lowest of the seeds tried.
def workload_12(log):
    model = new_model(log)
    program = realistic_program(12, CODE_BASE)
    front = FrontEnd(model, program, CODE_BASE << 5, seed=13)
    front.reset(4)
    walk_done(front)
    front.run(SETTLE_CYCLES)
    window, write_fraction = measure(front, WINDOW_CYCLES)
    return front, window, write_fraction


# Rates over the next cycles, with the fraction of table accesses that are writes in thousandths.
def measure(front, cycles):
    start = len(front.stim)
    before = list(front.model.accesses)
    front.run(cycles)
    reads, writes = (after - first for after, first in zip(front.model.accesses, before))
    return (start, start + cycles), round(1000 * writes / max(reads + writes, 1))


def loop_one(log):
    front = FrontEnd(new_model(log), loop_program(201, [LOOP_BLOCK]), LOOP_BLOCK << 5, seed=202)
    front.reset(3)
    front.run(1000)
    window, write_fraction = measure(front, 2000)
    prediction_write_sweep(front, 0x4B2_0E17_3000, 0x91C3_5A0E_77D2_0B64_E8F1_4C39_A605_D21C, random.Random(203))
    for block in (0x12348AB, 0x12348A9):
        wait_after_prediction_write(front, block, 0x4B2_0E17_3400)
    displaced = []
    for block in (0x12348AB, 0x12348A9):
        displaced += one_bank_displacement(front, block, 0x4B2_0E17_3400)
    assert sorted(set(displaced)) == [0, 1]
    for block in (0x12348AB, 0x12348A9):
        displaced_choice_write(front, block, 0x4B2_0E17_3400)
    for block in (0x12348AB, 0x12348A9):
        row_of_done_tag(front, block, 0x4B2_0E17_3400)
    shared_read_while_waiting(front, 0x4B2_0E17_3400)
    front.switch(loop_program(201, [LOOP_BLOCK]), LOOP_BLOCK << 5)
    front.run(200)
    return front, window, write_fraction


def loop_two(log):
    blocks = [LOOP_BLOCK, same_interleave_partner(LOOP_BLOCK)]
    front = FrontEnd(new_model(log), loop_program(301, blocks), LOOP_BLOCK << 5, seed=302)
    front.reset(3)
    front.run(1000)
    window, write_fraction = measure(front, 2000)
    wait_past_shared_read(front, (CODE_BASE + 7) << 5)
    front.run(200)
    return front, window, write_fraction


def redirect(log):
    front = FrontEnd(new_model(log), realistic_program(401, CODE_BASE), CODE_BASE << 5, seed=402)
    rng = random.Random(403)
    front.reset(3)
    front.cycle(redirect=True)
    front.run(600)
    for turn in range(120):
        front.run(rng.randint(4, 40), fetch=1.0 if turn % 4 else 0.6)
        pattern = turn % 6
        front.cycle(redirect=True, fetch=pattern != 3)
        if pattern == 1:
            front.cycle(redirect=True)
        elif pattern == 2:
            front.cycle()
            front.cycle(redirect=True)
        elif pattern == 3:
            front.cycle(fetch=False)
        elif pattern == 4:
            front.cycle(fetch=False)
            front.cycle(fetch=False)
            front.cycle(fetch=False)
    front.run(200)
    rng.seed(404)
    h2_after_redirect(front, 0x3A5_1C40_1A60, (0x4B2_0E17_3000 | 3 << 2) & ~(1 << 5),
                      rng.getrandbits(128) & ~3 | 0b10, 3)
    h2_after_redirect(front, 0x3A5_1C40_1A80, (0x4B2_0E17_3060 | 2 << 2) | 1 << 5,
                      rng.getrandbits(128) & ~3 | 0b01, 6)
    front.run(200)
    front.switch(realistic_program(405, CODE_BASE), CODE_BASE << 5)
    front.run(400)
    key_around_redirect(front, random.Random(406))
    front.run(200)
    return front, None, 0


def config(log):
    front = FrontEnd(new_model(log), loop_program(501, [LOOP_BLOCK]), LOOP_BLOCK << 5, seed=502)
    front.reset(3)
    front.run(700)
    sequence = [dict(flush=1), dict(segments=0b1010), dict(), dict(key=0x1A5), dict(key=0x1A5, training=0),
                dict(key=0x1A5), dict(predictor=0), dict(), dict(segments=0b0111, key=0x0F3),
                dict(flush=1, key=0x155, segments=0b1101), dict(training=0, predictor=0), dict()]
    for packet in sequence:
        front.push_config(**packet)
        front.run(400)
    program = realistic_program(503, CODE_BASE)
    front.switch(program, CODE_BASE << 5)
    for packet in sequence[1:9]:
        front.push_config(**packet)
        front.run(150)
    for before in (0x3A5_1C40_1A80, 0x3A5_1C40_1A60):
        fusion_step_sweep(front, before, 0x4B2_0E17_3040, 0x6D0F_22C4_91B7_5E38_0A4C_E7D1_3B96_0F5A)
    for block in (0x12348AB, 0x12348A9):
        unchanged_updates(front, block, 0x4B2_0E17_3400)
    front.switch(program, CODE_BASE << 5)
    front.run(200)
    return front, None, 0


def reset(log):
    front = FrontEnd(new_model(log), realistic_program(601, CODE_BASE), CODE_BASE << 5, seed=602)
    front.reset(3)
    front.run(700)
    front.reset(3)
    front.cycle(fetch=True, offer=True)
    front.run(500)
    for first_cycle in (dict(redirect=True), dict(fetch=False), dict()):
        while not (front.model.outputs()["update_ready"] and front.offer_ready()):
            front.cycle()
        front.reset(1 if first_cycle.get("fetch") is False else 2)
        front.cycle(offer=True, **first_cycle)
        front.run(450)
    front.reset(2)
    front.run(120)
    front.reset(2)
    front.run(160)

    # Fetches, redirects and offers at the two edges after rst_n rises, which are reset edges after
    # two cycles of rst_n low and an ordinary edge and a reset edge after one, and then at the first
    # edge out of reset.
    for cycles, last in ((2, dict(fetch=True, redirect=False, offer=True)),
                         (2, dict(fetch=False, redirect=True, offer=True)),
                         (1, dict(fetch=True, redirect=False, offer=True))):
        while not (front.model.outputs()["update_ready"] and front.offer_ready()):
            front.cycle()
        front.reset(cycles, **last)
        front.cycle(offer=True)
        front.run(300)
    front.reset(1)
    front.run(400, fetch=0.7)
    return front, None, 0


def walk(log):
    front = FrontEnd(new_model(log), realistic_program(701, CODE_BASE), CODE_BASE << 5, seed=702)
    front.reset(2)
    front.run(500)
    front.push_config(flush=1)
    front.run(500, fetch=0.5)
    front.push_config(flush=1)
    front.run(500, fetch=lambda: len(front.stim) % 3 != 0)
    front.reset(3)
    front.run(420, fetch=0.4)
    front.push_config(flush=1)
    front.run(500)
    return front, None, 0


def inflight(log):
    filler = Program(801)
    program = Program(802)
    blocks = [LOOP_BLOCK + 64 * i for i in range(10)]
    for i, block in enumerate(blocks):
        side = 1 + i % 6
        program.add(block, [Branch(side, "biased", (block + 1) << 5, bias=0.0),
                            Branch(7, "loop", block << 5, trip=5 + i % 3)])
    front = FrontEnd(new_model(log), filler, CODE_BASE << 5, seed=803)
    front.reset(3)
    for block in blocks:
        walk_done(front)
        front.run(20)
        front.switch(program, block << 5)
        front.run(8)
        front.switch(filler, (CODE_BASE + 4096) << 5)
        front.run(60)
        front.push_config(flush=1)
        front.run(20)
    walk_done(front)
    program = realistic_program(804, CODE_BASE)
    front.switch(program, CODE_BASE << 5)
    front.run(1500, offer=lambda: len(front.stim) % 40 < 12)
    for before in (0x3A5_1C40_1A80, 0x3A5_1C40_1A60):
        nt_step_sweep(front, before, [0x4B2_0E17_3000, 0x4B2_0E17_3020], 0x91C3_5A0E_77D2_0B64_E8F1_4C39_A605_D21C)
    bank_step_sweep(front, [0x4B2_0E17_3000, 0x4B2_0E17_3020], 0x91C3_5A0E_77D2_0B64_E8F1_4C39_A605_D21C,
                    random.Random(805))
    front.switch(program, CODE_BASE << 5)
    front.run(200)
    return front, None, 0


def saturation(log):
    front = FrontEnd(new_model(log), loop_program(1001, [LOOP_BLOCK]), LOOP_BLOCK << 5, seed=1002)
    front.reset(3)
    front.run(600)
    saturation_sweep(front, [0x4B2_0E17_3000, 0x4B2_0E17_3020], 0x91C3_5A0E_77D2_0B64_E8F1_4C39_A605_D21C,
                     random.Random(1003))
    front.switch(loop_program(1001, [LOOP_BLOCK]), LOOP_BLOCK << 5)
    front.run(200)
    return front, None, 0


def backpressure(log):
    program = realistic_program(901, CODE_BASE)
    front = FrontEnd(new_model(log), program, CODE_BASE << 5, seed=902)
    front.reset(2)
    front.run(400)
    front.run(1500, offer=lambda: len(front.stim) // 25 % 3 == 0)
    front.run(800, offer=0.1)
    front.run(800)
    front.run(800, offer=0.5)
    front.push_config(flush=1)
    front.run(600)
    front.run(300, offer=0.0)
    front.switch(program.merge(loop_program(903, [LOOP_BLOCK])), LOOP_BLOCK << 5)
    front.run(800)
    return front, None, 0


def mixed(log):
    rng = random.Random(1001)
    program = realistic_program(1002, CODE_BASE).merge(loop_program(1003, [LOOP_BLOCK]))
    front = FrontEnd(new_model(log), program, CODE_BASE << 5, seed=1004, delay=5, noise=True)
    front.reset(2)
    while len(front.stim) < 16000:
        fetch = rng.choice((1.0, 1.0, 0.8, 0.3))
        offer = rng.choice((1.0, 1.0, 0.5, 0.1, lambda: len(front.stim) // 16 % 2 == 0))
        if rng.random() < 0.15:
            front.switch(program, rng.choice((LOOP_BLOCK, CODE_BASE + rng.randrange(160))) << 5)
        if rng.random() < 0.5:
            front.push_config(predictor=int(rng.random() < 0.9), training=int(rng.random() < 0.9),
                              segments=rng.choice((0xF, 0xF, rng.randrange(16))),
                              key=rng.choice((0, rng.randrange(512))), flush=int(rng.random() < 0.1))
        front.run(rng.randint(100, 600), fetch=fetch, offer=offer, redirect=rng.choice((0.0, 0.02, 0.08)))
        if rng.random() < 0.06:
            front.reset(rng.randint(1, 4))
    return front, None, 0


TESTS = [workload, workload_12, loop_one, loop_two, redirect, config, reset, walk, inflight, backpressure, mixed,
         saturation]


# OUTPUT

# Edges that are not reset edges. The model takes the first two edges as reset edges.
def live_edges(front):
    levels = [0, 0] + [inputs["rst_n"] for inputs in front.stim]
    return levels[:len(front.stim)]


def write_case(name, front, window, write_fraction):
    cycles = len(front.stim)
    first_reset = next(cycle for cycle, inputs in enumerate(front.stim) if not inputs["rst_n"]) + 2
    start, end = window or (0, 0)
    with open(os.path.join(CASES, name + ".info.hex"), "w") as info:
        info.write("".join("%08x\n" % value for value in (cycles, start, end, write_fraction)))
    with open(os.path.join(CASES, name + ".stim.hex"), "w") as stim:
        stim.write("".join("%0114x\n" % pack(inputs, STIM_FIELDS) for inputs in front.stim))
    with open(os.path.join(CASES, name + ".exp.hex"), "w") as exp:
        for cycle, outputs in enumerate(front.exp):
            exp.write("%012x\n" % ((int(cycle > first_reset) << 47) | pack(outputs, EXP_FIELDS)))


def report(name, front, window, write_fraction):
    print("%-13s cycles %6d  predictions %6d  updates accepted %6d" % (
        name, len(front.stim), len(front.predicted_at), len(front.accepted_at)))
    if window:
        start, end = window
        predictions = sum(start <= cycle < end for cycle in front.predicted_at)
        updates = sum(start <= cycle < end for cycle in front.accepted_at)
        print("  window %d to %d: predictions_per_cycle %.3f updates_per_cycle %.3f write_fraction %.3f" % (
            start, end, predictions / (end - start), updates / (end - start), write_fraction / 1000))
    low = longest = 0
    for outputs in front.exp[1:]:
        low = 0 if outputs["update_ready"] else low + 1
        longest = max(longest, low)
    gap = max((b - a for a, b in zip(front.accepted_at, front.accepted_at[1:])), default=0)
    live = live_edges(front)
    redirects = [c for c, inputs in enumerate(front.stim) if inputs["redirect_valid"] and live[c]]
    back_to_back = sum(b == a + 1 for a, b in zip(redirects, redirects[1:]))
    offered_at_reset = sum(not level and inputs["update_valid"] and outputs["update_ready"]
                           for level, inputs, outputs in zip(live, front.stim, front.exp))
    taken_in_reset = sum(level and not inputs["rst_n"] and inputs["update_valid"] and outputs["update_ready"]
                         for level, inputs, outputs in zip(live, front.stim, front.exp))
    print("  longest update_ready low %d, longest gap between accepts %d, redirects %d (%d back to back), "
          "handshakes offered at a reset edge %d, accepted with rst_n low %d" % (
              longest, gap, len(redirects), back_to_back, offered_at_reset, taken_in_reset))
    print("  " + ", ".join("%s %d" % item for item in sorted(front.model.coverage.items())))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench traces in tests/cases.")
    parser.add_argument("tests", nargs="*", help="tests to write (all when none is named)")
    parser.add_argument("--depth", type=int, default=8, help="UPDATE_QUEUE_DEPTH; cases are written at 8 only")
    parser.add_argument("--log", metavar="FILE", help="write the event log of the named tests to FILE")
    arguments = parser.parse_args()
    chosen = [test for test in TESTS if not arguments.tests or test.__name__ in arguments.tests]
    events = []
    total = 0
    global DEPTH
    DEPTH = arguments.depth
    for test in chosen:
        front, window, write_fraction = test(bool(arguments.log))
        total += len(front.stim)
        report(test.__name__, front, window, write_fraction)
        if arguments.depth == 8:
            write_case(test.__name__, front, window, write_fraction)
        events += ["# " + test.__name__] + front.model.events
    print("total cycles %d" % total)
    if arguments.log:
        with open(arguments.log, "w") as log:
            log.write("\n".join(events) + "\n")


if __name__ == "__main__":
    main()
