MASK128 = (1 << 128) - 1
WALK_ROWS = 256
WAIT_BOUND = 16
BUFFER_ROWS = 4
FREE, READING, HELD, TRAINED = "free", "reading", "held", "trained"

# value written by a clear walk into every counter of a table
WALK_COUNTER = {"T": 0b11, "NT": 0b00, "choice": 0b10, "fusion": 0b01}


# INDEX FUNCTIONS

def fold(value, width):
    result = 0
    while value:
        result ^= value & ((1 << width) - 1)
        value >>= width
    return result


def parity(value):
    return bin(value).count("1") & 1


def afold9(block):
    return fold(block, 9) ^ parity((block >> 1) & 0x1F)


def afold7(block):
    return fold(block, 7) ^ parity((block >> 1) & 0x1F)


def set_of(block):
    return (block & 0x1F) ^ ((block >> 5) & 0x1F)


# the history fold leaves bit 0 alone, so every unit takes its interleave from a2
def bank_indices(a2, history):
    history &= MASK128 & ~3
    return [a2 ^ (fold((history >> (32 * k)) & 0xFFFFFFFF, 8) << 1) for k in range(4)]


def fusion_index(block, history, a2):
    return (afold7(block) ^ fold(history, 7)) & ~1 | (a2 & 1)


def counter_step(value, taken):
    return min(value + 1, 3) if taken else max(value - 1, 0)


def get_counter(row, position):
    return (row >> position) & 3


def set_counter(row, position, value):
    return (row & ~(3 << position)) | (value << position)


def walk_row_value(table, width):
    return sum(WALK_COUNTER[table] << (2 * i) for i in range(width // 2))


# QUEUE ENTRIES AND COMMANDS

class Packet:
    def __init__(self, addr, hist, branch, taken, snapshot):
        self.addr, self.hist, self.branch, self.taken = addr, hist, branch, taken
        self.config = branch == 0
        self.sent = False
        self.started = False
        self.tag = None
        self.reports = set()

        # decode at entry
        self.a2 = snapshot & 0x1FF
        self.f_index = (snapshot >> 9) & 0x7F
        self.choice_dir = (snapshot >> 16) & 0xFF
        self.pred_dir = (snapshot >> 24) & 0xFF
        self.bank_index = bank_indices(self.a2, hist)
        self.select = ((hist & 1) << 2) | (((hist >> 1) & 1) << 1) | ((addr >> 5) & 1)
        self.choice_select = (addr >> 5) & 3
        self.set = set_of(addr >> 5)
        self.outcome = int(branch & taken != 0)


class Command:
    def __init__(self, packet, tag, training, segments):
        self.packet, self.tag, self.training = packet, tag, training
        self.bank_enable = [training & (segments >> k) & 1 for k in range(4)]


class BufferRow:
    def __init__(self):
        self.state = FREE
        self.index = None
        self.data = {}
        self.base = {}      # data as loaded from the macro, for coverage only
        self.dirty = set()
        self.owner = None


class Entry:
    def __init__(self):
        self.valid = False
        self.data = None


# TABLE UNIT

class TableUnit:
    def __init__(self, model, number, kind, tables, rows, width):
        self.model, self.number, self.kind = model, number, kind
        self.name = "bank%d" % number if kind == "bank" else kind
        self.tables, self.rows, self.width = tables, rows, width
        self.macro = {(table, x): [None] * rows for table in tables for x in (0, 1)}
        self.walk_value = {table: walk_row_value(table, width) for table in tables}
        self.reset()

    def reset(self):
        self.buffers = [[BufferRow() for _ in range(BUFFER_ROWS)] for _ in (0, 1)]
        self.wait = [0, 0]
        self.last_hit = [None, None]
        self.read_data = [None, None]
        self.pending = []
        self.done = set()
        self.trainings = []
        self.entries = [Entry(), Entry()]
        self.fill = self.next_fill = None
        self.performed, self.prediction_data = False, None

    def index_of(self, packet):
        if self.kind == "bank":
            return packet.bank_index[self.number]
        return packet.a2 if self.kind == "choice" else packet.f_index

    def read_macro(self, x, index):
        data = {table: self.macro[(table, x)][index >> 1] for table in self.tables}
        assert None not in data.values(), "%s read of an unwritten row %d" % (self.name, index)
        return data

    def write_macro(self, x, row):
        for table in row.dirty:
            self.macro[(table, x)][row.index >> 1] = row.data[table]

    def walk_write(self, row):
        for table in self.tables:
            for x in (0, 1):
                self.macro[(table, x)][row % self.rows] = self.walk_value[table]

    def can_train(self, tag):
        if self.kind != "fusion":
            return True
        return None not in self.model.segment_bits[tag]

    def train(self, row, command):
        packet = command.packet
        data = dict(row.data)
        changed = set()
        segment_bits = 0
        for slot in range(8):
            if not (packet.branch >> slot) & 1:
                continue
            outcome = (packet.taken >> slot) & 1
            if self.kind == "bank":
                table = "T" if (packet.choice_dir >> slot) & 1 else "NT"
                position = 16 * slot + 2 * packet.select
            elif self.kind == "choice":
                table = "choice"
                position = 8 * slot + 2 * packet.choice_select
            else:
                table = "fusion"
                bits = self.model.segment_bits[command.tag]
                select = sum(((bits[k] >> slot) & 1) << k for k in range(4))
                position = 32 * slot + 2 * select
            old = get_counter(data[table], position)
            if self.kind == "bank":
                segment_bits |= (old >> 1) << slot
                if old >> 1 != get_counter(row.base[table], position) >> 1:
                    self.model.note("bank_counter_moved_in_row")
            if self.kind == "choice" and old >> 1 != outcome and (packet.pred_dir >> slot) & 1 == outcome:
                continue
            new = counter_step(old, outcome)
            if new != old:
                data[table] = set_counter(data[table], position, new)
                changed.add(table)
        return data, changed, segment_bits

    def cycle(self, read_index, entry):
        for x in (0, 1):
            self.interleave(x, read_index if read_index is not None and read_index & 1 == x else None)
        return (entry, self.performed, self.prediction_data) if read_index is not None else None

    # one interleave, evaluated from the state at the start of the cycle
    def interleave(self, x, prediction):
        model, rows = self.model, self.buffers[x]
        returned, self.read_data[x] = self.read_data[x], None
        tag_name = lambda command: "tag %d" % command.tag

        # return and held training
        ret = next((k for k in range(BUFFER_ROWS) if rows[k].state == READING), None)
        train_row = None
        if ret is not None:
            if self.can_train(rows[ret].owner.tag):
                train_row = ret
        else:
            train_row = next((k for k in range(BUFFER_ROWS) if rows[k].state == HELD
                              and self.can_train(rows[k].owner.tag)), None)
        forward_allowed = train_row is None

        def holder(index):
            return next((k for k in range(BUFFER_ROWS)
                         if rows[k].state != FREE and rows[k].index == index), None)

        free = [k for k in range(BUFFER_ROWS) if rows[k].state == FREE]
        pending = [c for c in self.pending if self.index_of(c.packet) & 1 == x]

        def forwardable(command):
            k = holder(self.index_of(command.packet))
            return k is not None and rows[k].state == TRAINED

        def readable(command):
            return holder(self.index_of(command.packet)) is None and bool(free)

        if not free and any(holder(self.index_of(c.packet)) is None for c in pending):
            model.note("buffer_full")

        writable = [k for k in range(BUFFER_ROWS) if rows[k].state == TRAINED and rows[k].dirty]
        hit = holder(prediction) if prediction is not None else None
        if hit is not None and not rows[hit].dirty:
            hit = None
        pw = hit if hit is not None and writable and writable[0] == hit else None
        waiting = prediction is not None and (
            any(readable(c) and self.index_of(c.packet) != prediction for c in pending)
            or any(rows[k].index != prediction for k in writable))
        if prediction is not None and (waiting or hit is not None) and model.redirect_read:
            model.note("redirect_read_meets_update")

        # macro access
        written = taken_over = reader = reader_data = None
        if prediction is not None:
            self.performed = True
        if waiting and self.wait[x] == WAIT_BOUND:
            self.performed = False
            model.note("displacement")
            if hit is not None:
                model.note("displaced_hit")
            candidates = [c for c in pending if readable(c)]
            if candidates:
                reader = candidates[0]
                reader_data = self.read_macro(x, self.index_of(reader.packet))
            else:
                written = writable[0]
            self.wait[x] = 0
        elif prediction is not None:
            if pw is not None:
                written = pw
                model.note("prediction_write")
            elif hit is not None:
                model.note("prediction_from_buffer")
            if hit is not None and len(self.tables) > 1 and len(rows[hit].dirty) == 1:
                model.note("prediction_from_one_dirty_table")
            if hit is not None and hit == train_row:
                model.note("prediction_meets_training")
            if hit is None:
                self.prediction_data = self.read_macro(x, prediction)
            for c in pending:
                if forwardable(c) and forward_allowed:
                    taken_over = c
                    break
                if readable(c) and self.index_of(c.packet) == prediction:
                    reader, reader_data = c, self.prediction_data
                    model.note("shared_read")
                    break
            self.wait[x] = self.wait[x] + 1 if waiting else 0
        else:
            for c in pending:
                if forwardable(c) and forward_allowed:
                    taken_over = c
                    break
                if readable(c):
                    reader = c
                    reader_data = self.read_macro(x, self.index_of(c.packet))
                    break
            if taken_over is None and reader is None and writable:
                written = writable[0]
            self.wait[x] = 0
        if written is not None:
            self.write_macro(x, rows[written])
            model.count_access(True)
            model.log("%s.%s write row %d" % (self.name, "EO"[x], rows[written].index))
        if reader is not None:
            model.count_access(False)
            model.log("%s.%s read row %d for %s" % (self.name, "EO"[x], self.index_of(reader.packet),
                                                   tag_name(reader)))
        if taken_over is not None:
            model.note("forward")
            model.log("%s.%s %s takes over row %d" % (self.name, "EO"[x], tag_name(taken_over),
                                                      self.index_of(taken_over.packet)))

        # buffer rows at the edge
        taken_row = holder(self.index_of(taken_over.packet)) if taken_over is not None else None
        if hit is not None and self.performed and taken_row == hit:
            model.note("prediction_meets_take_over")
        for k in range(BUFFER_ROWS):
            row = rows[k]
            if k == written:
                row.dirty = set()
            over = k == taken_row
            if k == train_row:
                owner = row.owner
                if k == ret:
                    row.data, row.base = returned, dict(returned)
                row.data, changed, bits = self.train(row, owner)
                row.dirty |= changed
                self.done.add(owner.tag)
                row.state, row.owner = TRAINED, None
                self.trainings.append((x, owner.tag, bits))
                model.log("%s.%s train row %d %s changed %s" % (self.name, "EO"[x], row.index,
                                                                tag_name(owner), sorted(changed)))
                if not row.dirty:
                    row.state = FREE
            elif k == ret:
                row.state, row.data, row.base = HELD, returned, dict(returned)
            elif over:
                row.state, row.owner = HELD, taken_over
            elif k == written and row.state == TRAINED:
                row.state = FREE
        if hit is not None and self.performed:
            self.prediction_data = dict(rows[hit].data)
        if reader is not None and self.last_hit[x] == free[0]:
            model.note("fill_row_reallocated")
        self.last_hit[x] = hit if self.performed else None
        if reader is not None:
            row = rows[free[0]]
            row.state, row.index, row.owner = READING, self.index_of(reader.packet), reader
            row.data, row.dirty = {}, set()
            self.read_data[x] = reader_data
        for command in (reader, taken_over):
            if command is not None:
                self.pending.remove(command)

    def idle(self):
        return all(row.state == FREE for rows in self.buffers for row in rows)

    def arrive(self, command):
        if command.bank_enable[self.number] if self.kind == "bank" else command.training:
            self.pending.append(command)
        else:
            self.done.add(command.tag)


# TOP

class HavelockBpu:
    def __init__(self, depth=8, log=False):
        self.depth = depth
        self.logging = log
        self.events = []
        self.cycle = 0
        self.coverage = {}
        self.accesses = [0, 0]
        self.units = [TableUnit(self, k, "bank", ("T", "NT"), 256, 128) for k in range(4)]
        self.units.append(TableUnit(self, 4, "choice", ("choice",), 256, 64))
        self.units.append(TableUnit(self, 5, "fusion", ("fusion",), 64, 256))
        self.reset_stages = [0, 0]      # rst_n of the last two edges, the older first
        self.reset()

    def log(self, text):
        if self.logging:
            self.events.append("%7d %s" % (self.cycle, text))

    def note(self, name):
        self.coverage[name] = self.coverage.get(name, 0) + 1

    def count_access(self, write):
        self.accesses[int(write)] += 1

    def reset(self):
        for unit in self.units:
            unit.reset()
        self.history = 0
        self.predictor_enable, self.training_enable, self.segment_enable, self.key = 1, 1, 0xF, 0
        self.queue = []
        self.send_count = 0
        self.command = None
        self.reports = [set() for _ in range(5)]
        self.train_idle = [1] * 5
        self.partition_done = {}
        self.segment_bits = {}
        self.segment_out = [[None, None] for _ in range(4)]
        self.psh = [0] * 32
        self.walk_row = 0
        self.flush_command = False
        self.update_ready = 0
        self.pred_valid = self.pred_taken = self.pred_slot = self.pred_snapshot = 0
        self.taken_block = None
        self.next_parity = 0
        self.redirect_stage = 0
        self.redirect_block = self.redirect_history = 0
        self.redirect_read = False
        self.lookup = [(0, 0), (0, 0)]
        self.lookup_fill = None

    def outputs(self):
        return {"update_ready": self.update_ready, "pred_valid": self.pred_valid,
                "pred_taken": self.pred_taken, "pred_slot": self.pred_slot,
                "pred_snapshot": self.pred_snapshot}

    # The pin register and the entry register delay rst_n by two edges at every level.
    def step(self, inputs):
        outputs = self.outputs()
        live = self.reset_stages[0]
        self.reset_stages = [self.reset_stages[1], inputs["rst_n"]]
        if live:
            self.edge(inputs)
        else:
            self.log("reset")
            self.reset()
            for unit in self.units:
                unit.walk_write(0)
        self.cycle += 1
        return outputs

    def predict(self):
        addr, entry = self.taken_block
        banks, choice, fusion = self.units[:4], self.units[4], self.units[5]
        live = self.predictor_enable and all(unit.entries[entry].valid for unit in self.units)
        pred_dir = choice_dir = 0
        if live:
            bank_select = 4 * (self.history & 1) + 2 * ((self.history >> 1) & 1) + ((addr >> 5) & 1)
            choice_select = (addr >> 5) & 3
            for slot in range(8):
                direction = get_counter(choice.entries[entry].data["choice"], 8 * slot + 2 * choice_select) >> 1
                select = 0
                for k, bank in enumerate(banks):
                    row = bank.entries[entry].data["T" if direction else "NT"]
                    bit = get_counter(row, 16 * slot + 2 * bank_select) >> 1
                    select |= (bit & (self.segment_enable >> k) & 1) << k
                taken = get_counter(fusion.entries[entry].data["fusion"], 32 * slot + 2 * select) >> 1
                choice_dir |= direction << slot
                pred_dir |= taken << slot
        mask = pred_dir & ~((1 << ((addr >> 2) & 7)) - 1) & 0xFF
        slot = (mask & -mask).bit_length() - 1 if mask else 0
        a2, f_index = self.lookup[entry]
        return mask, slot, (pred_dir << 24) | (choice_dir << 16) | (f_index << 9) | a2

    def edge(self, inputs):
        walk = self.walk_row is not None
        for entry in self.queue:
            if entry.sent:
                entry.reports |= {p for p in range(5) if entry.tag in self.reports[p]}
        head = self.queue[0] if self.queue else None
        head_done = head is not None and head.sent and len(head.reports) == 5
        redirect = inputs["redirect_valid"]
        fetch = inputs["fetch_valid"] and not redirect and self.redirect_stage != 2

        # PREDICTION READ
        read = None
        if self.taken_block is not None:
            read = (self.taken_block[0] >> 5, self.history << 2, self.taken_block[1])
        elif self.redirect_stage == 2:
            read = (self.redirect_block, self.redirect_history, 0)
        elif self.redirect_stage == 1:
            read = (self.redirect_block, self.redirect_history << 1, 1)
        self.redirect_read = self.redirect_stage != 0 and self.taken_block is None
        indices = None
        if read is not None:
            block, history, entry = read
            a2 = afold9(block) ^ self.key
            f_index = fusion_index(block, self.psh[set_of(block)], a2)
            indices = bank_indices(a2, history) + [a2, f_index]
            self.log("prediction read entry %d a2 %d f_index %d banks %s%s" % (
                entry, a2, f_index, indices[:4], " (walk)" if walk else ""))
        prediction = self.predict() if self.taken_block is not None else None

        # SEGMENT LANES
        for k in range(4):
            for lane in self.segment_out[k]:
                if lane is not None and lane[0] in self.segment_bits:
                    self.segment_bits[lane[0]][k] = lane[1]

        # buffer rows in use in this cycle, reported at its ending edge
        idle = [int(self.units[k].idle()) for k in range(4)]
        idle.append(int(self.units[4].idle() and self.units[5].idle()))

        # TABLE UNITS
        for unit in self.units:
            unit.done, unit.trainings, unit.next_fill = set(), [], None
            if walk and read is not None:
                unit.next_fill = (read[2], False, None)
            elif not walk:
                unit.next_fill = unit.cycle(indices[unit.number] if read else None, read[2] if read else 0)

        # lane registers and done reports
        for k in range(4):
            self.segment_out[k] = [None, None]
            for lane, tag, bits in self.units[k].trainings:
                self.segment_out[k][lane] = (tag, bits)
        command = self.command
        if command is not None:
            self.log("arrive tag %d" % command.tag)
            for unit in self.units:
                unit.arrive(command)
            self.segment_bits[command.tag] = [None if enable else 0 for enable in command.bank_enable]
            self.partition_done[command.tag] = [False, False]
            if command.training:
                packet = command.packet
                self.psh[packet.set] = ((self.psh[packet.set] << 1) | packet.outcome) & 0xFFFF
        self.reports = [self.units[k].done for k in range(4)] + [set()]
        for n in (4, 5):
            for tag in self.units[n].done:
                self.partition_done[tag][n - 4] = True
        for tag, flags in list(self.partition_done.items()):
            if all(flags):
                self.reports[4].add(tag)
                del self.partition_done[tag]
                self.segment_bits.pop(tag, None)
        for p, tags in enumerate(self.reports):
            if tags:
                self.log("done %s tags %s" % (["bank0", "bank1", "bank2", "bank3", "fusion"][p], sorted(tags)))

        # QUEUE: send, head, accept
        self.command = None
        unsent = next((entry for entry in self.queue if not entry.sent), None)
        if unsent is not None and not unsent.config:
            self.send(unsent)
        leave = start_flush = False
        if head is not None and head.config and not head.started and not all(self.train_idle):
            self.note("config_waits_for_idle")
        elif head is not None and head.config and not head.started:
            self.predictor_enable = head.addr & 1
            self.training_enable = (head.addr >> 1) & 1
            self.segment_enable = (head.addr >> 2) & 0xF
            self.key = (head.addr >> 6) & 0x1FF
            self.log("config %#06x takes effect" % (head.addr & 0xFFFF))
            if (head.addr >> 15) & 1:
                head.started = start_flush = True
            else:
                leave = True
        elif head is not None and head.config:
            leave = walk and self.walk_row == WALK_ROWS - 1
        elif head_done:
            leave = True
        if leave:
            self.log("retire %s" % ("packet" if head.config else "tag %d" % head.tag))
            self.queue.pop(0)
        if inputs["update_valid"] and self.update_ready:
            packet = Packet(inputs["update_addr"], inputs["update_hist"], inputs["update_branch"],
                            inputs["update_taken"], inputs["update_snapshot"])
            self.queue.append(packet)
            self.log("accept %s addr %#x" % ("packet" if packet.config else "update", packet.addr))
            if unsent is None and not packet.config:
                self.note("send_at_accept")
                self.send(packet)

        # ROW BUFFERS
        for unit in self.units:
            if unit.fill is not None:
                entry, performed, data = unit.fill
                unit.entries[entry].valid = performed and not walk
                if performed:
                    unit.entries[entry].data = data
            unit.fill = unit.next_fill
        if self.lookup_fill is not None:
            self.lookup[self.lookup_fill[0]] = self.lookup_fill[1:]
        self.lookup_fill = (read[2], indices[4], indices[5]) if read else None

        # WALK
        if walk:
            for unit in self.units:
                unit.walk_write(self.walk_row)
            self.walk_row = self.walk_row + 1 if self.walk_row < WALK_ROWS - 1 else None
        if self.flush_command:
            self.log("walk starts")
            self.walk_row = 0
            self.psh = [0] * 32
            for unit in self.units:
                for entry in unit.entries:
                    entry.valid = False
        self.flush_command = start_flush

        # PREDICTION AND HISTORY
        if prediction is not None and not redirect:
            self.pred_valid = 1
            self.pred_taken, self.pred_slot, self.pred_snapshot = prediction
            self.history = ((self.history << 1) | int(prediction[0] != 0)) & MASK128
            self.log("predict addr %#x taken %02x snapshot %08x" % (
                self.taken_block[0], prediction[0], prediction[2]))
        else:
            self.pred_valid = 0
        if redirect:
            self.history = inputs["redirect_hist"]
            self.redirect_stage = 2
            self.redirect_block = inputs["redirect_addr"] >> 5
            self.redirect_history = inputs["redirect_hist"]
            self.next_parity = 0
            self.log("redirect addr %#x" % inputs["redirect_addr"])
        else:
            self.redirect_stage = max(self.redirect_stage - 1, 0)
        self.taken_block = (inputs["fetch_addr"], self.next_parity) if fetch else None
        if fetch:
            self.next_parity ^= 1
        self.update_ready = int(self.walk_row is None and len(self.queue) < self.depth)
        self.train_idle = idle

    def send(self, packet):
        packet.sent, packet.tag = True, self.send_count % 8
        self.send_count += 1
        self.command = Command(packet, packet.tag, self.training_enable, self.segment_enable)
        self.log("send tag %d addr %#x" % (packet.tag, packet.addr))
