"""Predistorter (u_dpd): basis, memory polynomial and coefficient banks, bit-exact."""

from model.fixed import narrow, pack_iq, round_half_up, saturate, saturate_unsigned, unpack_iq

# Schedule, in cycles from in_first of a sample at the u_dpd input (cycle t).
# Basis set, active bank and bypass are taken at the end of t + LATCH, and a
# swap pulse in cycle s reaches the sample when s <= t + SWAP_LEAD.
LATENCY = 21
LATCH = 11
SWAP_LEAD = 9
RESPONSE_CYCLES = 3

# coefficient map
ORDERS = (1, 3, 5)
BANK_WORDS = 12
ACTIVE_OFFSET = 0
SHADOW_OFFSET = 16
UNITY = 0x00004000
RESET_BANK = (UNITY,) + (0,) * (BANK_WORDS - 1)

ZERO_BASIS = ((0, 0), (0, 0), (0, 0))


def narrow_output(value):
    """Output part of a real or imaginary sum, and whether its narrowing saturated."""
    rounded = round_half_up(value, 14)
    return saturate(rounded, 16), rounded != saturate(rounded, 16)


def index_of(order, tap):
    """Bank index 4o + m of coefficient a(order, tap)."""
    return 4 * ORDERS.index(order) + tap


def index_used(index, memory_taps):
    """True where the index holds a coefficient of this build."""
    return 0 <= index < BANK_WORDS and index % 4 < memory_taps


def basis(word):
    """Basis set ((b1), (b3), (b5)) of one sample word, each an (I, Q) pair."""
    i, q = unpack_iq(word)
    power = i * i + q * q
    p1 = saturate_unsigned(round_half_up(power, 15), 16)
    p2 = saturate_unsigned(round_half_up(p1 * p1, 15), 16)
    b3 = (narrow(i * p1, 15, 16), narrow(q * p1, 15, 16))
    b5 = (narrow(i * p2, 15, 16), narrow(q * p2, 15, 16))
    return ((i, q), b3, b5)


class CoefficientBanks:
    """Active and shadow banks with the register-bus and engine rules."""

    def __init__(self, memory_taps=2):
        if not 2 <= memory_taps <= 4:
            raise ValueError("MEMORY_TAPS must be 2 to 4")
        self.memory_taps = memory_taps
        self.reset()

    def reset(self):
        self.active = list(RESET_BANK)
        self.shadow = list(RESET_BANK)

    def used(self, index):
        return index_used(index, self.memory_taps)

    def swap(self):
        self.active = list(self.shadow)

    def engine_read(self, index):
        return self.shadow[index] if self.used(index) else 0

    def engine_write(self, index, word):
        if self.used(index):
            self.shadow[index] = word & 0xFFFFFFFF

    def bus_decode(self, offset):
        """Return (bank, index) for a word offset, bank None outside both banks."""
        if ACTIVE_OFFSET <= offset < ACTIVE_OFFSET + BANK_WORDS:
            return "active", offset - ACTIVE_OFFSET
        if SHADOW_OFFSET <= offset < SHADOW_OFFSET + BANK_WORDS:
            return "shadow", offset - SHADOW_OFFSET
        return None, 0

    def bus_read(self, offset):
        bank, index = self.bus_decode(offset)
        if bank is None or not self.used(index):
            return 0
        return self.active[index] if bank == "active" else self.shadow[index]

    def bus_write_error(self, offset, update_busy):
        bank, _ = self.bus_decode(offset)
        return bank == "active" or (bank == "shadow" and update_busy)

    def bus_write(self, offset, word, update_busy=False):
        """Perform a write if it is allowed; return the error flag."""
        if self.bus_write_error(offset, update_busy):
            return True
        bank, index = self.bus_decode(offset)
        if bank == "shadow" and self.used(index):
            self.shadow[index] = word & 0xFFFFFFFF
        return False


class Predistorter:
    """Slot-level predistorter: one call of step() per slot."""

    def __init__(self, memory_taps=2):
        self.banks = CoefficientBanks(memory_taps)
        self.memory_taps = memory_taps
        self.reset()

    def reset(self):
        self.banks.reset()
        self.history = [ZERO_BASIS] * self.memory_taps
        self.clipped = (False, False)

    def push(self, word, valid=True):
        """Shift the sample's basis set into the tap delay."""
        sample = word if valid else 0
        self.history = [basis(sample)] + self.history[:-1]
        return sample

    def polynomial(self, bank=None):
        """Output word of the samples in the tap delay; sets clipped to the (I, Q) flags."""
        bank = bank or self.banks.active
        real = 0
        imag = 0
        for tap in range(self.memory_taps):
            for position in range(len(ORDERS)):
                a_i, a_q = unpack_iq(bank[4 * position + tap])
                b_i, b_q = self.history[tap][position]
                real += a_i * b_i - a_q * b_q
                imag += a_i * b_q + a_q * b_i
        (i, clipped_i), (q, clipped_q) = narrow_output(real), narrow_output(imag)
        self.clipped = (clipped_i, clipped_q)
        return pack_iq(i, q)

    def step(self, word, valid=True, bypass=False, swap=False):
        """Output word of one slot; swap copies the shadow bank first.

        In bypass the RTL puts the reset bank on the multipliers, so the flags are
        those of that bank, which never saturates (y = x exactly).
        """
        if swap:
            self.banks.swap()
        sample = self.push(word, valid)
        if bypass:
            word = self.polynomial(RESET_BANK)
            if word != sample & 0xFFFFFFFF:
                raise AssertionError("bypass must pass the sample unchanged")
            return word
        return self.polynomial()

    def run(self, words, valids=None, bypass=None, swaps=()):
        valids = valids if valids is not None else [True] * len(words)
        bypass = bypass if bypass is not None else [False] * len(words)
        swaps = set(swaps)
        return [self.step(w, v, b, n in swaps) for n, (w, v, b) in enumerate(zip(words, valids, bypass))]


class PredistorterPorts:
    """Cycle-level view of the u_dpd ports built on the slot model.

    step() takes one cycle's inputs and returns what the ports show in that
    cycle. out_data and out_clipped are None where the RTL value is not
    specified, which is only the output of a slot shorter than four cycles
    (always empty).
    """

    def __init__(self, memory_taps=2):
        self.core = Predistorter(memory_taps)
        self.reset()

    def reset(self):
        self.core.reset()
        self.cycle = 0
        self.inputs = {}
        self.firsts = []
        self.pending = False
        self.copy = False
        self.results = {}
        self.out_data = 0
        self.out_clipped = 0
        self.bus_stage = None
        self.engine_stage = None
        self.bus_answers = {}
        self.coef_read_data = 0

    def _short(self, start):
        later = [t for t in self.firsts if t > start]
        return bool(later) and later[0] - start < 4

    def step(self, in_first=0, in_valid=0, in_data=0, bypass=0, swap=0, update_busy=0,
             coef_read_index=0, coef_write_enable=0, coef_write_index=0, coef_write_data=0,
             bus_request=0, bus_write=0, bus_address=0, bus_write_data=0):
        c = self.cycle
        banks = self.core.banks
        self.inputs[c] = (in_first, in_valid, in_data)
        if in_first:
            self.firsts.append(c)

        # outputs: registers as they are during this cycle
        late = self.inputs.get(c - LATENCY, (0, 0, 0))
        answer = self.bus_answers.pop(c, (0, 0))
        outputs = {
            "out_first": late[0],
            "out_valid": late[1],
            "out_data": self.out_data,
            "out_clipped": self.out_clipped,
            "coef_read_data": self.coef_read_data,
            "bus_read_data": answer[0],
            "bus_error": answer[1],
        }

        # end of cycle: bus access and engine write registered one cycle earlier
        writes = []
        if self.bus_stage is not None:
            write, offset, data, error = self.bus_stage
            if write:
                bank, index = banks.bus_decode(offset)
                if not error and bank == "shadow" and banks.used(index):
                    writes.append((index, data))
                self.bus_answers[c + RESPONSE_CYCLES - 1] = (0, int(error))
            else:
                self.bus_answers[c + RESPONSE_CYCLES - 1] = (banks.bus_read(offset), 0)
        if self.engine_stage is not None:
            index, data = self.engine_stage
            if banks.used(index):
                writes = [w for w in writes if w[0] != index]
                writes.append((index, data))

        self.bus_stage = None
        if bus_request:
            error = bool(bus_write) and banks.bus_write_error(bus_address, update_busy)
            self.bus_stage = (bus_write, bus_address, bus_write_data, error)
        self.engine_stage = (coef_write_index, coef_write_data) if coef_write_enable else None

        self.coef_read_data = banks.engine_read(coef_read_index)

        # swap copy, then shadow writes
        if self.copy:
            banks.swap()
        for index, data in writes:
            banks.shadow[index] = data & 0xFFFFFFFF

        marker = c - (LATCH - 1) in self.firsts
        self.copy = marker and self.pending
        self.pending = bool(swap) or (self.pending and not marker)

        # latch point of a sample: basis, bank and bypass are taken
        start = c - LATCH
        if start in self.firsts:
            _, valid, data = self.inputs[start]
            word = self.core.step(data, bool(valid), bool(bypass))
            self.results[start] = (None, None) if self._short(start) else (word, int(any(self.core.clipped)))

        start = c - (LATENCY - 1)
        if start in self.firsts:
            self.out_data, self.out_clipped = self.results.pop(start)

        self.inputs.pop(c - LATENCY, None)
        self.firsts = [t for t in self.firsts if t > c - LATENCY]
        self.cycle += 1
        return outputs
