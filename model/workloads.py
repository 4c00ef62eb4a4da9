import random
from collections import deque

from havelock import MASK128, afold9, set_of

ADDR_MASK = (1 << 48) - 1


# PROGRAM

class Branch:
    def __init__(self, slot, kind, target, bias=0.5, trip=0):
        self.slot, self.kind, self.target, self.bias, self.trip = slot, kind, target, bias, trip
        self.count = 0

    def resolve(self, rng):
        if self.kind == "loop":
            self.count += 1
            if self.count == self.trip:
                self.count = 0
                return 0
            return 1
        return int(rng.random() < self.bias)


class Program:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.blocks = {}
        self.executed = {"random": 0, "all": 0}

    def add(self, block, branches):
        self.blocks[block] = sorted(branches, key=lambda branch: branch.slot)

    def merge(self, other):
        self.blocks.update(other.blocks)
        return self

    # returns the executed branch mask, the outcomes and the next fetch address
    def execute(self, addr):
        block, entry = addr >> 5, (addr >> 2) & 7
        branch_mask = taken_mask = 0
        for branch in self.blocks.get(block, []):
            if branch.slot < entry:
                continue
            branch_mask |= 1 << branch.slot
            self.executed["all"] += 1
            self.executed["random"] += branch.kind == "random"
            if branch.resolve(self.rng):
                taken_mask |= 1 << branch.slot
                return branch_mask, taken_mask, branch.target
        return branch_mask, taken_mask, (block + 1) << 5


def realistic_program(seed, base, blocks=160):
    program = Program(seed)
    rng = program.rng
    slots = [sorted(rng.sample(range(8), rng.choice((1, 1, 2, 2, 3)))) for _ in range(blocks)]
    slots[-1] = [7]
    for i in range(blocks):
        branches = []
        for slot in slots[i]:
            draw = rng.random()
            if i == blocks - 1:
                branches.append(Branch(slot, "biased", base << 5, bias=1.0))
            elif draw < 0.15:
                back = max(i - rng.randint(0, 4), 0)
                branches.append(Branch(slot, "loop", (base + back) << 5, trip=rng.randint(2, 12)))
            else:
                forward = min(i + rng.randint(1, 5), blocks - 1)
                entry = rng.choice((0, 0, 0, rng.randint(0, max(slots[forward]))))
                target = ((base + forward) << 5) | (entry << 2)
                if draw < 0.47:
                    branches.append(Branch(slot, "random", target))
                else:
                    bias = rng.choice((0.02, 0.05, 0.1, 0.9, 0.95, 0.98, 0.0, 1.0))
                    branches.append(Branch(slot, "biased", target, bias=bias))
        program.add(base + i, branches)
    return program


def loop_program(seed, blocks):
    """Blocks that jump to each other in turn, each with a random side branch."""
    program = Program(seed)
    for i, block in enumerate(blocks):
        following = blocks[(i + 1) % len(blocks)] << 5
        program.add(block, [Branch(2, "random", following), Branch(7, "biased", following, bias=1.0)])
    return program


def same_interleave_partner(block):
    partner = block ^ 0b100001
    assert afold9(partner) & 1 == afold9(block) & 1
    assert set_of(partner) == set_of(block) and afold9(partner) != afold9(block)
    return partner


# FRONT END

class FrontEnd:
    def __init__(self, model, program, start, seed, delay=8, noise=False):
        self.model, self.program = model, program
        self.rng = random.Random(seed)
        self.delay, self.noise = delay, noise
        self.path = []
        self.next_addr = start
        self.position = 0
        self.history = 0
        self.last_predicted = None
        self.restart = (0, 0, 0)
        self.taken = {}
        self.cancel_edges = set()
        self.backlog = deque()
        self.offering = True           # offer the update of every predicted block with branches
        self.redirect_last = False
        self.reset_stages = [0, 0]      # rst_n delayed as the block delays it
        self.stim, self.exp = [], []
        self.predicted = self.accepted = 0
        self.predicted_at, self.accepted_at = [], []

    def block(self, index):
        while len(self.path) <= index:
            branch, taken, following = self.program.execute(self.next_addr)
            self.path.append((self.next_addr, branch, taken))
            self.next_addr = following
        return self.path[index]

    def switch(self, program, addr):
        del self.path[self.position:]
        self.program, self.next_addr = program, addr

    def push_config(self, predictor=1, training=1, segments=0xF, key=0, flush=0):
        addr = predictor | training << 1 | segments << 2 | key << 6 | flush << 15 | self.idle(32) << 16
        packet = (len(self.stim), (addr, self.idle(128), 0, self.idle(8), self.idle(32)))

        # Under full fetch the waiting updates grow faster than the queue takes them, so a packet
        # is placed ahead of them (behind earlier packets) to reach the port within the test.
        position = 0
        while position < len(self.backlog) and self.backlog[position][1][2] == 0:
            position += 1
        self.backlog.insert(position, packet)

    def push_update(self, addr, hist, branch, taken, snapshot):
        self.backlog.append((len(self.stim), (addr, hist, branch, taken, snapshot)))

    # A redirect to a chosen path, with a chosen block two earlier and history. Nothing may be in flight.
    def jump(self, program, addr, before, history):
        assert not self.taken
        self.switch(program, addr)
        self.last_predicted = None
        self.restart = (self.position, before, history)
        return self.cycle(redirect=True)

    def offer_ready(self):
        return bool(self.backlog) and self.backlog[0][0] <= len(self.stim)

    def rewind(self):
        if self.last_predicted is not None:
            self.position = self.last_predicted[0] + 1
        else:
            self.position = self.restart[0]
        self.last_predicted = None

    def idle(self, bits):
        return self.rng.getrandbits(bits) if self.noise else 0

    def cycle(self, rst_n=1, fetch=True, redirect=False, offer=True):
        now = len(self.stim)
        seen = self.model.outputs()
        live = self.reset_stages[0]
        self.reset_stages = [self.reset_stages[1], rst_n]

        # predictions driven in this cycle
        if live and seen["pred_valid"]:
            index = self.taken.pop(now - 2)
            history = self.history
            self.history = ((history << 1) | int(seen["pred_taken"] != 0)) & MASK128
            assert self.history == self.model.history
            self.last_predicted = (index, history)
            self.predicted_at.append(now)
            addr, branch, taken = self.block(index)
            if branch and self.offering:
                self.backlog.append((now + self.delay, (addr, history, branch, taken, seen["pred_snapshot"])))
        elif (now - 2) in self.taken:
            assert now - 1 in self.cancel_edges or not live, "prediction missing in cycle %d" % now
            del self.taken[now - 2]

        # redirect and reset
        inputs = {"rst_n": rst_n, "redirect_valid": 0, "redirect_addr": self.idle(48),
                  "redirect_hist": self.idle(128)}
        if not live:
            inputs["redirect_valid"] = int(bool(redirect))
            self.rewind()
            self.taken.clear()
            self.history = 0
            self.restart = (self.position, 0, 0)
            self.cancel_edges.add(now)
        elif redirect:
            if self.last_predicted is not None:
                index, history = self.last_predicted
                actual = int(self.block(index)[2] != 0)
                before = self.block(index - 1)[0] if index > 0 else 0
                self.restart = (index + 1, before, ((history << 1) | actual) & MASK128)
            self.rewind()
            self.history = self.restart[2]
            self.cancel_edges.add(now)
            inputs.update(redirect_valid=1, redirect_addr=self.restart[1], redirect_hist=self.restart[2])

        # fetch
        fetch_taken = live and fetch and not redirect and not self.redirect_last
        inputs["fetch_valid"] = int(bool(fetch))
        inputs["fetch_addr"] = self.block(self.position)[0] if fetch else self.idle(48)
        if fetch_taken:
            self.taken[now] = self.position
            self.position += 1
        self.redirect_last = bool(live and redirect)

        # update offer
        fields = (self.idle(48), self.idle(128), self.idle(8), self.idle(8), self.idle(32))
        valid = int(bool(offer) and self.offer_ready())
        if valid:
            fields = self.backlog[0][1]
        inputs["update_valid"] = valid
        names = ("update_addr", "update_hist", "update_branch", "update_taken", "update_snapshot")
        inputs.update(zip(names, fields))
        if valid and live and seen["update_ready"]:
            self.backlog.popleft()
            self.accepted_at.append(now)

        assert self.model.step(inputs) == seen
        self.stim.append(inputs)
        self.exp.append(seen)
        return seen

    def run(self, cycles, fetch=1.0, offer=1.0, redirect=0.0):
        chance = lambda value: value() if callable(value) else self.rng.random() < value
        for _ in range(cycles):
            self.cycle(fetch=chance(fetch), offer=chance(offer), redirect=chance(redirect))

    # rst_n low for the given cycles, then high for the two reset edges that are still to come, so
    # that the next cycle is the first one out of reset. The first two cycles of rst_n low are
    # ordinary cycles with random fetches and redirects. The last two take the accesses given, or
    # random ones. They are reset edges when rst_n was low for two cycles or more.
    def reset(self, cycles=2, **last):
        for level in [0] * cycles + [1, 1]:
            access = dict(fetch=self.rng.random() < 0.5, redirect=self.rng.random() < 0.3)
            if level:
                access.update(last)
            self.cycle(rst_n=level, **access)
