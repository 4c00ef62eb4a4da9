from havelock import HavelockBpu, afold7, afold9, bank_indices, counter_step, fold, get_counter, set_of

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
    snapshot = pred_dir << 24 | choice_dir << 16 | f_index << 9 | a2
    return {"update_valid": 1, "update_addr": addr, "update_hist": hist, "update_branch": branch,
            "update_taken": taken, "update_snapshot": snapshot}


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
    assert bank_indices(0, 1 << 32 | 1 << 73 | 1 << 127) == [0, 1, 1, 1 << 4]


def test_counter_step():
    assert [counter_step(value, 1) for value in range(4)] == [1, 2, 3, 3]
    assert [counter_step(value, 0) for value in range(4)] == [0, 0, 1, 2]


# QUEUE TIMING

def test_ready_after_walk():
    model = HavelockBpu()
    ready = [cycle(model, rst_n=int(c >= 2))["update_ready"] for c in range(260)]
    assert ready.index(1) == 2 + 256


def test_single_update_latency():
    # depth 1 shows the free place at the port: accept c, send c+1, arrive c+2, bank and choice
    # read c+3, train c+4, write c+5; fusion trains c+6 after the segment bits, writes c+7,
    # top registers c+8, head leaves c+9
    model = HavelockBpu(depth=1)
    accept = after_walk(model)
    seen = [cycle(model, **update())["update_ready"]]
    seen += [cycle(model)["update_ready"] for _ in range(11)]
    assert seen == [1] + [0] * 9 + [1, 1]
    assert model.cycle == accept + 12
    bank, choice, fusion = model.units[0], model.units[4], model.units[5]
    assert get_counter(bank.macro[("T", 0)][0], 0) == 3
    assert get_counter(choice.macro[("choice", 0)][0], 0) == 3
    assert get_counter(fusion.macro[("fusion", 0)][0], 2 * 15) == 2
    assert model.accesses == [6, 6]


# TABLE UNIT RULES

def test_two_updates_of_one_row_coalesce():
    # banks: one read, the second update takes the trained row over, one write
    # choice: not trained (pred_dir right, counter wrong), so each update reads once
    # fusion: one read, first trains counter 15, second counter 0 after the bank moved, one write
    model = HavelockBpu()
    after_walk(model)
    cycle(model, **update(taken=0))
    cycle(model, **update(taken=0))
    for _ in range(20):
        cycle(model)
    assert model.accesses == [4 + 2 + 1, 4 + 0 + 1]
    assert get_counter(model.units[2].macro[("T", 0)][0], 0) == 0
    fusion_row = model.units[5].macro[("fusion", 0)][0]
    assert get_counter(fusion_row, 2 * 15) == 0 and get_counter(fusion_row, 0) == 0
    assert get_counter(model.units[4].macro[("choice", 0)][0], 0) == 2
    assert not model.queue


def test_starvation_bound():
    # every fetch reads row 0 of every table in E, the update needs row 2 in E of the banks and
    # choice and row 1 in O of fusion; the wait counter reaches 16 in cycle c+19
    model = HavelockBpu()
    fetch = {"fetch_valid": 1, "fetch_addr": 0}
    after_walk(model, **fetch)
    for _ in range(4):
        cycle(model, **fetch)
    accept = model.cycle
    snapshots = [cycle(model, **fetch, **update(addr=1 << 5, f_index=1, a2=2))["pred_snapshot"]]
    for _ in range(24):
        snapshots.append(cycle(model, **fetch)["pred_snapshot"])
        if model.cycle == accept + 19:
            assert model.coverage.get("displacement", 0) == 0
        if model.cycle == accept + 20:
            assert model.coverage["displacement"] == 5
    live = 0xFF << 16
    assert snapshots[:22] == [live] * 22
    assert snapshots[22] == 0
    assert snapshots[23:] == [live] * 2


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
    # u2's row returns and trains in c+5, so u3 may not take u1's row over; u1's row is written
    # instead and u3 reads it again in c+6
    model = HavelockBpu(log=True)
    accept = after_walk(model)
    for a2 in (0, 2, 0):
        cycle(model, **update(a2=a2))
    for _ in range(12):
        cycle(model)
    reads = [int(event.split()[0]) - accept for event in model.events if "bank0.E read" in event]
    assert reads == [3, 4, 6]
