import random

from havelock import (HavelockBpu, afold7, afold9, bank_indices, counter_step, fold, fusion_index, get_counter,
                      set_of)

IDLE = {"rst_n": 1, "fetch_valid": 0, "fetch_addr": 0, "redirect_valid": 0, "redirect_addr": 0,
        "redirect_hist": 0, "update_valid": 0, "update_addr": 0, "update_hist": 0, "update_branch": 0,
        "update_taken": 0, "update_snapshot": 0}


def cycle(model, **fields):
    return model.step(dict(IDLE, **fields))


def after_walk(model, **fields):
    for _ in range(2):
        cycle(model, rst_n=0)
    while not model.outputs()["update_ready"]:
        cycle(model, **fields)
    return model.cycle


def update(addr=0, hist=0, branch=1, taken=1, pred_dir=0, choice_dir=1, f_index=0, a2=0):
    assert f_index & 1 == a2 & 1
    snapshot = pred_dir << 24 | choice_dir << 16 | f_index << 9 | a2
    return {"update_valid": 1, "update_addr": addr, "update_hist": hist, "update_branch": branch,
            "update_taken": taken, "update_snapshot": snapshot}


def events(model, start, text):
    return [int(event.split()[0]) - start for event in model.events if text in event]


# INDEX FUNCTIONS

def test_folds():
    assert fold(0xFFFF, 7) == 0x7F ^ 0x7F ^ 0x03
    assert afold9(1 << 9) == 1
    assert afold9(0b10) == 0b11
    assert afold9(1 << 5) == 0b100001
    assert afold7(1 << 7) == 1
    assert afold7(0b111110) == 0b111111
    assert set_of(0b00001_00010) == 0b00011
    assert bank_indices(0x155, 0b11) == [0x155] * 4
    assert bank_indices(0, 1 << 32 | 1 << 73 | 1 << 127) == [0, 1 << 1, 1 << 2, 1 << 8]
    assert fusion_index(0b10, 0, 0) == 0b10
    assert fusion_index(0b10, 0, 1) == 0b11
    assert fusion_index(0b10, 1 << 8, 0x1FE) == 0


def test_one_interleave_per_update():
    rng = random.Random(1)
    for _ in range(1000):
        block, history, key = rng.getrandbits(43), rng.getrandbits(128), rng.getrandbits(9)
        a2 = afold9(block) ^ key
        indices = bank_indices(a2, history) + [a2, fusion_index(block, rng.getrandbits(16), a2)]
        assert {index & 1 for index in indices} == {a2 & 1}


def test_counter_step():
    assert [counter_step(value, 1) for value in range(4)] == [1, 2, 3, 3]
    assert [counter_step(value, 0) for value in range(4)] == [0, 0, 1, 2]


# QUEUE TIMING

def test_ready_after_walk():
    # rst_n low at edges 0 and 1 makes edges 2 and 3 reset edges, so the walk starts at edge 4
    model = HavelockBpu()
    ready = [cycle(model, rst_n=int(c >= 2))["update_ready"] for c in range(262)]
    assert ready.index(1) == 4 + 256
    bank, choice, fusion = model.units[0], model.units[4], model.units[5]
    assert bank.macro[("T", 1)][255] == (1 << 128) - 1
    assert bank.macro[("NT", 0)][17] == 0
    assert choice.macro[("choice", 0)][3] == int("10" * 32, 2)
    assert fusion.macro[("fusion", 1)][63] == int("01" * 128, 2)


def test_reset_two_edges_late():
    # rst_n low at edge p alone: edges p and p+1 still take blocks and a packet, edge p+2 resets,
    # and the walk writes rows 0 to 2 at edges p+3 to p+5, which also take blocks
    model = HavelockBpu()
    fetch = {"fetch_valid": 1, "fetch_addr": 0x40}
    after_walk(model, **fetch)
    for _ in range(3):
        cycle(model, **fetch)
    seen = [cycle(model, rst_n=0, **fetch, **update())]
    queued = len(model.queue)
    seen += [cycle(model, **fetch) for _ in range(5)]
    assert queued == 1
    assert [outputs["pred_valid"] for outputs in seen] == [1, 1, 1, 0, 0, 1]
    assert [outputs["update_ready"] for outputs in seen] == [1, 1, 1, 0, 0, 0]
    assert not model.queue and model.walk_row == 3


def test_single_update_latency():
    # depth 1 shows the free place at the port: accept and send a, arrive a+1, bank and choice
    # read a+2 and train a+3, fusion trains a+4 from the lanes, the fusion report is driven in
    # a+5 and the head leaves at that edge. T is saturated taken already, so the banks write nothing.
    model = HavelockBpu(depth=1)
    accept = after_walk(model)
    seen = [cycle(model, **update())["update_ready"]]
    idle = [list(model.train_idle)]
    for _ in range(11):
        seen.append(cycle(model)["update_ready"])
        idle.append(list(model.train_idle))
    assert seen == [1] + [0] * 5 + [1] * 6
    assert model.cycle == accept + 12
    assert [flags[0] for flags in idle[:6]] == [1, 1, 1, 0, 1, 1]
    assert [flags[4] for flags in idle[:7]] == [1, 1, 1, 0, 0, 0, 1]
    bank, choice, fusion = model.units[0], model.units[4], model.units[5]
    assert get_counter(bank.macro[("T", 0)][0], 0) == 3
    assert get_counter(choice.macro[("choice", 0)][0], 0) == 3
    assert get_counter(fusion.macro[("fusion", 0)][0], 2 * 15) == 2
    assert model.accesses == [6, 2]


# TABLE UNIT RULES

def test_updates_of_one_row_coalesce():
    # banks: one read, u2 and u3 take the trained row over in turn, T goes 11, 10, 01, 00, one write
    # choice: not trained (pred_dir right, counter wrong), so each update reads the row again
    # fusion: one read, u1 and u2 train counter 15, u3 counter 0 because the bank counter
    # crossed its midpoint, one write
    model = HavelockBpu()
    after_walk(model)
    for _ in range(3):
        cycle(model, **update(taken=0))
    for _ in range(20):
        cycle(model)
    assert model.accesses == [4 + 3 + 1, 4 + 0 + 1]
    assert get_counter(model.units[2].macro[("T", 0)][0], 0) == 0
    fusion_row = model.units[5].macro[("fusion", 0)][0]
    assert get_counter(fusion_row, 2 * 15) == 0 and get_counter(fusion_row, 0) == 0
    assert get_counter(model.units[4].macro[("choice", 0)][0], 0) == 2
    assert model.coverage["bank_counter_moved_in_row"] == 4
    assert not model.queue


def test_four_buffer_rows():
    # five updates of rows 0 to 8 in E of bank 0: four reads fill the buffer, u5 waits a cycle
    # for the write of row 0 and reads into buffer row 0, then the trained rows are written
    # lowest buffer row first
    model = HavelockBpu(log=True)
    accept = after_walk(model)
    for a2 in (0, 2, 4, 6, 8):
        cycle(model, **update(a2=a2, taken=0))
    for _ in range(10):
        cycle(model)
    rows = [int(event.split()[4]) for event in model.events if "bank0.E write" in event]
    assert events(model, accept, "bank0.E read") == [2, 3, 4, 5, 7]
    assert events(model, accept, "bank0.E write") == [6, 8, 9, 10, 11]
    assert rows == [0, 2, 8, 4, 6]


def test_configuration_waits_for_idle():
    # six updates to separate rows of every unit, all in E with no fetch; fusion trains them
    # from c+7 and the last retires at c+14, but fusion still writes row 6 at c+15, which
    # train_idle reports in c+16, so the packet at the head waits in c+15 and c+16 and takes
    # effect at c+17; u6 behind it is sent at c+18
    model = HavelockBpu(log=True)
    accept = after_walk(model)
    for a2 in range(0, 12, 2):
        cycle(model, **update(a2=a2, f_index=a2, taken=1))
    cycle(model, update_valid=1, update_addr=0x5A << 6 | 0x3F, update_branch=0)
    cycle(model, **update(a2=12, taken=0))
    keys = []
    for _ in range(12):
        cycle(model)
        keys.append(model.key)
    assert events(model, accept, "retire tag")[:6] == [8, 9, 10, 12, 13, 14]
    assert events(model, accept, "fusion.E write row 6") == [15]
    assert events(model, accept, "takes effect") == [17]
    assert keys.index(0x5A) == 17 - 8
    assert events(model, accept, "send tag") == [0, 1, 2, 3, 4, 5, 18]
    assert model.coverage["config_waits_for_idle"] == 2


def test_starvation_bound():
    # every fetch reads row 0 of every table in E, the update needs row 2 in E of every unit;
    # it arrives at c+1, waits from c+2 and the wait counter reaches 16 in cycle c+18, whose
    # displaced read belongs to the block predicted in c+21
    model = HavelockBpu()
    fetch = {"fetch_valid": 1, "fetch_addr": 0}
    after_walk(model, **fetch)
    for _ in range(4):
        cycle(model, **fetch)
    accept = model.cycle
    snapshots = [cycle(model, **fetch, **update(addr=1 << 5, f_index=2, a2=2))["pred_snapshot"]]
    for _ in range(24):
        snapshots.append(cycle(model, **fetch)["pred_snapshot"])
        if model.cycle == accept + 18:
            assert model.coverage.get("displacement", 0) == 0
        if model.cycle == accept + 19:
            assert model.coverage["displacement"] == 6
    live = 0xFF << 16
    assert snapshots[:21] == [live] * 21
    assert snapshots[21] == 0
    assert snapshots[22:] == [live] * 3


def test_redirect_ignores_fetch():
    model = HavelockBpu()
    fetch = {"fetch_valid": 1, "fetch_addr": 0x40}
    after_walk(model, **fetch)
    valid = [cycle(model, **fetch)["pred_valid"] for _ in range(3)]
    valid.append(cycle(model, **fetch, redirect_valid=1)["pred_valid"])
    valid += [cycle(model, **fetch)["pred_valid"] for _ in range(6)]
    # the block of r-1 is cancelled, fetches at r and r+1 are ignored, r+2 is driven in r+4
    assert valid == [1, 1, 1, 1, 0, 0, 0, 1, 1, 1]



def test_no_forward_while_training():
    # u2's row returns and trains in c+4, so u3 may not take u1's row over; u1's row is written
    # instead and u3 reads it again in c+5, then u2's row and u3's row are written
    model = HavelockBpu(log=True)
    accept = after_walk(model)
    for a2 in (0, 2, 0):
        cycle(model, **update(a2=a2, taken=0))
    for _ in range(12):
        cycle(model)
    assert events(model, accept, "bank0.E read") == [2, 3, 5]
    assert events(model, accept, "bank0.E write") == [4, 6, 7]
