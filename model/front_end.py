from model.arith import pack, rnd, to_signed
from model.reset import ResetSync

RING_WORDS = 1024
WORD_POINTER = 0x7FF
ELEMENT_POINTER = 0xFFF
MASK64 = (1 << 64) - 1

READER_LOAD = 0
READER_SCAN = 1
READER_ELEMENT = 2

CONFIG_FIELDS = (
    ("n_rb", 5),
    ("first_rb", 9),
    ("qam256", 1),
    ("dmrs_mask", 14),
    ("data_mask", 14),
    ("n_id", 16),
    ("slot_number", 5),
    ("llr_scale", 8),
    ("noise_override", 32),
    ("noise_override_en", 1),
)

ACT_FIELDS = ("n_rb", "first_rb", "n_id", "slot_number", "dmrs_mask", "llr_scale",
              "noise_override", "noise_override_en")


def average(first, second):
    parts = []
    for index in range(8):
        a = to_signed(first >> (16 * index), 16)
        b = to_signed(second >> (16 * index), 16)
        parts.append((rnd(a + b, 1), 16))
    return pack(parts)


def interpolate(k, n_rb, estimates):
    # estimates: one or two lists of channel words indexed by comb position
    m = k // 2
    frequency = []
    for words in estimates:
        if k % 2 == 0 or m == 6 * n_rb - 1:
            frequency.append(words[m])
        else:
            frequency.append(average(words[m], words[m + 1]))
    if len(frequency) == 2:
        return average(frequency[0], frequency[1])
    return frequency[0]


class Sram:
    def __init__(self, words=256):
        self.memory = [0] * words
        self.out = 0
        self.rdata = 0
        self.read_last = False

    def step(self, enable, write, address, wdata):
        if self.read_last:
            self.rdata = self.out
        self.read_last = False
        if enable:
            if write:
                self.memory[address] = wdata
            else:
                self.out = self.memory[address]
                self.read_last = True


class FrontEnd:
    def __init__(self):
        self.grid = [Sram() for _ in range(4)]
        self.channel = [Sram() for _ in range(2)]
        self.core_sync = ResetSync()
        self.reset(0)

    def reset(self, start_toggle):
        # input buffer
        self.buffer = []
        self.ready = 0
        self.fresh = 0

        # pending set and contexts
        self.toggle_copy = start_toggle
        self.pending_valid = 0
        self.pending = {name: 0 for name, _ in CONFIG_FIELDS}
        self.pending_last_k = 0
        self.port_left = 0
        self.bound = {name: 0 for name, _ in CONFIG_FIELDS}
        self.bound_last_k = 0
        self.act = {name: 0 for name in ACT_FIELDS}
        self.act_valid = 0
        self.act_ctx = 0
        self.next_ctx = 0
        self.ctx_busy = [0, 0]
        self.ctx_last_k = [0, 0]
        self.ctx_dmrs = [0, 0]
        self.ctx_data = [0, 0]
        self.ctx_qam = [0, 0]
        self.ctx_base = [0, 0]

        # input sequencer
        self.receiving = 0
        self.in_symbol = 0
        self.in_k = 0
        self.in_last_k = 0
        self.in_dmrs = 0
        self.in_data = 0
        self.first_dmrs = 0
        self.even_re = 0
        self.wr_valid = 0
        self.wr_word = 0
        self.wr_data = 0
        self.wp = 0
        self.dm_valid = 0
        self.dm_re = 0
        self.dm_k = 0
        self.dm_symbol = 0
        self.dm_bank = 0
        self.dm_measure = 0
        self.dm_end = 0
        self.next_bank = 0
        self.est_busy = 0
        self.tail = 0
        self.boundary = 0
        self.limit = 0
        self.mark = [0, 0]
        self.bank_wait = [0, 0]
        self.misplaced_pulse = 0
        self.misplaced = 0
        self.missed_pulse = 0
        self.missed = 0

        # element reader
        self.reader = READER_LOAD
        self.walk_ctx = 0
        self.walk_dmrs = 0
        self.walk_data = 0
        self.walk_seen = 0
        self.walk_parity = 0
        self.walk_base = 0
        self.walk_last_k = 0
        self.walk_k = 0
        self.walk_both = 0
        self.walk_bank = 0
        self.walk_last_symbol = 0
        self.read_element = 0
        self.free_words = 0
        self.done_elements = 0
        self.stage = [0, 0, 0, 0, 0]
        self.element = {"odd": 0, "next": 0, "both": 0, "bank": 0, "ctx": 0, "last": 0,
                     "macro": 0, "m": 0}
        self.grid_word = 0
        self.estimate = [0, 0]
        self.el_valid = 0
        self.el_y = 0
        self.el_h = 0
        self.el_ctx = 0
        self.el_last = 0

    def outputs(self):
        # the port is gated by the core reset, mirrored here as in the top
        out = {
            "elem_ready": self.ready & (1 - self.core_sync.value),
            "el_valid": self.el_valid,
            "el_y": self.el_y,
            "el_h": self.el_h,
            "el_ctx": self.el_ctx,
            "el_last": self.el_last,
            "ctx_qam256": self.ctx_qam[0] | (self.ctx_qam[1] << 1),
            "start_pending": self.pending_valid,
            "slot_active": self.receiving,
            "event_misplaced_first": self.misplaced,
            "event_missed_slot": self.missed,
            "act_valid": self.act_valid,
            "act_ctx": self.act_ctx,
            "dm_valid": self.dm_valid,
            "dm_re": self.dm_re,
            "dm_k": self.dm_k,
            "dm_symbol": self.dm_symbol,
            "dm_bank": self.dm_bank,
            "dm_measure": self.dm_measure,
            "dm_end": self.dm_end,
        }
        for name in ACT_FIELDS:
            out["act_" + name] = self.act[name]
        return out


    def step(self, signals):
        if "rst_n" in signals:
            self.core_sync.step(signals["rst_n"])
        dm_ready = signals["dm_ready"]
        est_done = signals["est_done"]
        el_ready = signals["el_ready"]
        bus_in_reset = signals["bus_in_reset"]
        start_toggle = signals["start_toggle"]
        following = {}

        # the RE taken at the last edge is decided in this cycle: a first RE with no slot open at the
        # port and a start pending binds the start
        opening = False
        if self.fresh:
            data, first, _ = self.buffer[-1]
            opener = int(bool(first) and self.port_left == 0 and bool(self.pending_valid) and not bus_in_reset)
            self.buffer[-1] = (data, first, opener)
            opening = bool(opener)

        # head of the input buffer
        head_valid = len(self.buffer) > 0
        head_data, head_first, head_opener = self.buffer[0] if head_valid else (0, 0, 0)
        dm_free = (not self.dm_valid) or dm_ready
        full = ((self.wp - self.free_words) & WORD_POINTER) == RING_WORDS
        consume = False
        activate = False
        missed = False
        dm_load = False
        wr_load = False
        if head_valid and not self.receiving:
            if head_opener:
                activate = not self.ctx_busy[self.next_ctx] and not self.est_busy
            else:
                consume = True
                missed = bool(head_first)
        elif head_valid:
            if self.in_dmrs & 1:
                if self.in_k == 0:
                    dm_load = dm_free and not self.est_busy and not self.bank_wait[self.next_bank]
                else:
                    dm_load = dm_free
                consume = dm_load
            elif self.in_data & 1 and self.in_k & 1:
                wr_load = not full
                consume = wr_load
            else:
                consume = True
        taken = consume and self.receiving
        misplaced = taken and bool(head_first) and not (self.in_symbol == 0 and self.in_k == 0)
        symbol_start = dm_load and self.in_k == 0
        symbol_end = taken and self.in_k == self.in_last_k
        slot_end = symbol_end and self.in_symbol == 13
        wp_next = (self.wp + wr_load) & WORD_POINTER

        # element reader decisions
        word = self.read_element >> 1
        odd = self.walk_k & 1
        m = self.walk_k >> 1
        head_free = (not self.el_valid) or el_ready
        readable = word != self.limit
        conflict = self.wr_valid and (self.wr_word & 3) == (word & 3)
        fire = (self.reader == READER_ELEMENT and not any(self.stage) and head_free
                and readable and (odd or not conflict))
        read_bank = [self.walk_both or self.walk_bank == bank for bank in range(2)]
        element = self.element
        used_bank = [element["both"] or element["bank"] == bank for bank in range(2)]

        # memory ports of this cycle
        grid_port = [(0, 0, 0, 0)] * 4
        if self.wr_valid:
            grid_port[self.wr_word & 3] = (1, 1, (self.wr_word >> 2) & 0xFF, self.wr_data)
        if fire and not odd:
            grid_port[word & 3] = (1, 0, (word >> 2) & 0xFF, 0)
        channel_port = [(0, 0, 0, 0), (0, 0, 0, 0)]
        for bank in range(2):
            if signals["cw_valid"] and signals["cw_bank"] == bank:
                channel_port[bank] = (1, 1, signals["cw_addr"], signals["cw_data"])
            elif fire and read_bank[bank]:
                channel_port[bank] = (1, 0, m, 0)
            elif self.stage[0] and element["next"] and used_bank[bank]:
                channel_port[bank] = (1, 0, element["m"] + 1, 0)
        grid_rdata = [sram.rdata for sram in self.grid]
        channel_rdata = [sram.rdata for sram in self.channel]
        for sram, port in zip(self.grid, grid_port):
            sram.step(*port)
        for sram, port in zip(self.channel, channel_port):
            sram.step(*port)

        if signals["rst_core"]:
            self.reset(start_toggle)
            return

        # input buffer
        taken_at_port = signals["elem_valid"] and self.ready
        buffer = self.buffer[1:] if consume else list(self.buffer)
        if taken_at_port:
            buffer.append((signals["elem_data"], signals["elem_first"], 0))
        following["buffer"] = buffer
        following["ready"] = int(len(buffer) < 2)
        following["fresh"] = int(bool(taken_at_port))

        # port count and bound set
        if opening:
            following["port_left"] = 14 * (self.pending_last_k + 1) - 1
            following["bound"] = dict(self.pending)
            following["bound_last_k"] = self.pending_last_k
        elif self.fresh and self.port_left:
            following["port_left"] = self.port_left - 1

        # pending set
        if bus_in_reset:
            following["pending_valid"] = 0
            following["toggle_copy"] = start_toggle
        elif start_toggle != self.toggle_copy:
            following["toggle_copy"] = start_toggle
            following["pending_valid"] = 1
            following["pending"] = {name: signals["cfg_" + name] & ((1 << width) - 1)
                            for name, width in CONFIG_FIELDS}
            following["pending_last_k"] = 12 * following["pending"]["n_rb"] - 1
        elif opening:
            following["pending_valid"] = 0

        # activation into the next context
        ctx_busy = list(self.ctx_busy)
        if signals["ob_push"] and signals["ob_last"]:
            ctx_busy[signals["ob_ctx"]] = 0
        following["act_valid"] = int(activate)
        if activate:
            ctx = self.next_ctx
            # the slot opened in this cycle takes the pending set, as the bound set loads
            bound_set = self.pending if opening else self.bound
            bound_last_k = self.pending_last_k if opening else self.bound_last_k
            following["act"] = {name: bound_set[name] for name in ACT_FIELDS}
            following["act_ctx"] = ctx
            ctx_busy[ctx] = 1
            for name, key in (("ctx_last_k", None), ("ctx_dmrs", "dmrs_mask"),
                              ("ctx_data", "data_mask"), ("ctx_qam", "qam256"),
                              ("ctx_base", None)):
                values = list(getattr(self, name))
                if name == "ctx_last_k":
                    values[ctx] = bound_last_k
                elif name == "ctx_base":
                    values[ctx] = self.next_bank
                else:
                    values[ctx] = bound_set[key]
                following[name] = values
            following["next_ctx"] = 1 - ctx
        following["ctx_busy"] = ctx_busy

        # slot and symbol counters
        if activate:
            following["receiving"] = 1
            following["in_symbol"] = 0
            following["in_k"] = 0
            following["in_last_k"] = bound_last_k
            following["in_dmrs"] = bound_set["dmrs_mask"]
            following["in_data"] = bound_set["data_mask"]
            following["first_dmrs"] = 1
        elif taken:
            if symbol_end:
                following["in_k"] = 0
                following["in_symbol"] = self.in_symbol + 1
                following["in_dmrs"] = self.in_dmrs >> 1
                following["in_data"] = self.in_data >> 1
                if slot_end:
                    following["receiving"] = 0
            else:
                following["in_k"] = self.in_k + 1

        # grid write
        if taken and self.in_data & 1 and not self.in_k & 1:
            following["even_re"] = head_data
        following["wr_valid"] = int(wr_load)
        if wr_load:
            following["wr_word"] = self.wp
            following["wr_data"] = (head_data << 64) | self.even_re
        following["wp"] = wp_next

        # estimator stream
        if dm_load:
            following["dm_valid"] = 1
            following["dm_re"] = head_data
            following["dm_k"] = self.in_k
            following["dm_symbol"] = self.in_symbol
            following["dm_end"] = int(self.in_k == self.in_last_k)
            if symbol_start:
                following["dm_bank"] = self.next_bank
                following["dm_measure"] = self.first_dmrs
                following["first_dmrs"] = 0
                following["next_bank"] = 1 - self.next_bank
        elif dm_ready:
            following["dm_valid"] = 0

        # readable limit
        if self.tail and (not self.est_busy or est_done):
            following["limit"] = wp_next
        elif est_done:
            following["limit"] = self.boundary
        if est_done:
            following["est_busy"] = 0
        if symbol_start:
            following["est_busy"] = 1
            if (self.in_dmrs >> 1) == 0:
                following["tail"] = 1
            else:
                following["tail"] = 0
                following["boundary"] = self.wp
        if slot_end:
            following["tail"] = 0
            following["boundary"] = wp_next

        # channel bank release
        mark = list(self.mark)
        bank_wait = list(self.bank_wait)
        for bank in range(2):
            released = self.done_elements == (self.mark[bank] << 1) & ELEMENT_POINTER
            if self.bank_wait[bank] and released:
                bank_wait[bank] = 0
        if (symbol_start and not self.first_dmrs) or slot_end:
            mark[1 - self.next_bank] = wp_next
            bank_wait[1 - self.next_bank] = 1
        following["mark"] = mark
        following["bank_wait"] = bank_wait

        # events, stretched to two cycles
        following["misplaced_pulse"] = int(misplaced)
        following["misplaced"] = int(misplaced or self.misplaced_pulse)
        following["missed_pulse"] = int(missed)
        following["missed"] = int(missed or self.missed_pulse)

        # reader walk over slots and data symbols
        if self.reader == READER_LOAD:
            if readable:
                ctx = self.walk_ctx
                following["walk_dmrs"] = self.ctx_dmrs[ctx]
                following["walk_data"] = self.ctx_data[ctx]
                following["walk_seen"] = 0
                following["walk_parity"] = 0
                following["walk_base"] = self.ctx_base[ctx]
                following["walk_last_k"] = self.ctx_last_k[ctx]
                following["reader"] = READER_SCAN
        elif self.reader == READER_SCAN:
            if self.walk_data & 1:
                following["walk_both"] = int(self.walk_seen and (self.walk_dmrs >> 1) != 0)
                following["walk_bank"] = self.walk_base ^ self.walk_parity ^ self.walk_seen
                following["walk_last_symbol"] = int((self.walk_data >> 1) == 0)
                following["walk_k"] = 0
                following["reader"] = READER_ELEMENT
            else:
                if self.walk_dmrs & 1:
                    following["walk_seen"] = 1
                    following["walk_parity"] = 1 - self.walk_parity
                following["walk_dmrs"] = self.walk_dmrs >> 1
                following["walk_data"] = self.walk_data >> 1
        elif fire:
            following["element"] = {
                "odd": odd,
                "next": int(odd and m != (self.walk_last_k >> 1)),
                "both": self.walk_both,
                "bank": self.walk_bank,
                "ctx": self.walk_ctx,
                "last": int(self.walk_last_symbol and self.walk_k == self.walk_last_k),
                "macro": word & 3,
                "m": m,
            }
            following["read_element"] = (self.read_element + 1) & ELEMENT_POINTER
            if self.walk_k == self.walk_last_k:
                following["walk_dmrs"] = self.walk_dmrs >> 1
                following["walk_data"] = self.walk_data >> 1
                if self.walk_last_symbol:
                    following["reader"] = READER_LOAD
                    following["walk_ctx"] = 1 - self.walk_ctx
                else:
                    following["reader"] = READER_SCAN
            else:
                following["walk_k"] = self.walk_k + 1
        following["stage"] = [int(fire)] + self.stage[:4]

        # element data path
        if self.stage[1]:
            if not element["odd"]:
                following["grid_word"] = grid_rdata[element["macro"]]
                following["free_words"] = (self.free_words + 1) & WORD_POINTER
            following["estimate"] = [channel_rdata[bank] if used_bank[bank]
                                     else self.estimate[bank] for bank in range(2)]
        # one averager: bank 0, then bank 1 from the read data that its wrapper still holds
        if self.stage[2] and element["next"] and used_bank[0]:
            following["estimate"] = [average(self.estimate[0], channel_rdata[0]),
                                     self.estimate[1]]
        if self.stage[3]:
            if element["next"] and used_bank[1]:
                following["estimate"] = [self.estimate[0],
                                         average(self.estimate[1], channel_rdata[1])]
            following["done_elements"] = (self.done_elements + 1) & ELEMENT_POINTER
        if self.stage[4]:
            following["el_valid"] = 1
            following["el_y"] = (self.grid_word >> 64) if element["odd"] \
                else self.grid_word & MASK64
            if element["both"]:
                following["el_h"] = average(self.estimate[0], self.estimate[1])
            else:
                following["el_h"] = self.estimate[element["bank"]]
            following["el_ctx"] = element["ctx"]
            following["el_last"] = element["last"]
        elif self.el_valid and el_ready:
            following["el_valid"] = 0

        self.__dict__.update(following)
