"""Top-level model of Kolwezi-DPD: the unit models joined slot by slot at their fixed latencies."""

from dataclasses import dataclass, field

from model import adapt, cfr, dpd, stream
from model.fixed import pack_iq, unpack_iq

INPUT_LATENCY = 1
OUTPUT_LATENCY = 1
SLOT_CYCLES = 4
PULSE_TAPS = cfr.TAPS


def latency():
    """Cycles from tx_in_tvalid to tx_out_tvalid of the same sample."""
    return INPUT_LATENCY + 2 * cfr.LATENCY_CYCLES + dpd.LATENCY + OUTPUT_LATENCY


# register map

ADDR_ID = 0x000
ADDR_CONFIG = 0x004
ADDR_CONTROL = 0x008
ADDR_COMMAND = 0x00C
ADDR_STATUS = 0x010
ADDR_IRQ_ENABLE = 0x014
ADDR_CAPTURE_DELAY = 0x018
ADDR_LOOP_GAIN = 0x01C
ADDR_STEP_SHIFT = 0x020
ADDR_ERROR_SHIFT = 0x024
ADDR_BASIS_SHIFT = 0x028
ADDR_UPDATE_CYCLES = 0x02C
ADDR_CLIP_COUNT = 0x030
ADDR_CFR = (0x100, 0x140)
ADDR_PULSE = 0x200
ADDR_ACTIVE = 0x300
ADDR_SHADOW = 0x340
ADDR_WEIGHT = 0x400
ADDR_CAPTURE_X = 0x800
ADDR_CAPTURE_FB = 0xC00

CFR_THRESHOLD = 0x00
CFR_THRESHOLD_SQ = 0x04
CFR_PEAK_COUNT = 0x08
CFR_SKIP_COUNT = 0x0C

CONTROL_CFR0_BYPASS = 0x1
CONTROL_CFR1_BYPASS = 0x2
CONTROL_DPD_BYPASS = 0x4
CONTROL_ADAPT_ENABLE = 0x8
COMMAND_CAPTURE = 0x1
COMMAND_SWAP = 0x2
COMMAND_RELOCK = 0x4
COMMAND_UPDATE = 0x8
STATUS_STICKY = 0x7F00
STATUS_OUTPUT_CLIPPED = 0x4000
CLIP_COUNT_FULL = 0xFFFF


@dataclass
class Settings:
    """Register state that software sets before a stream."""

    threshold: tuple = (cfr.THRESHOLD_RESET, cfr.THRESHOLD_RESET)
    threshold_sq: tuple = (cfr.THRESHOLD_SQ_RESET, cfr.THRESHOLD_SQ_RESET)
    pulse: list = field(default_factory=lambda: [0] * PULSE_TAPS)
    cfr_bypass: tuple = (False, False)
    dpd_bypass: bool = False
    adapt_enable: bool = False
    coefficients: list = field(default_factory=lambda: list(dpd.RESET_BANK))
    capture_delay: int = 0
    loop_gain: int = 0x00004000
    step_shift: int = None
    error_shift: int = None
    basis_shift: int = None
    weights: list = None

    def control(self):
        return ((CONTROL_CFR0_BYPASS if self.cfr_bypass[0] else 0)
                | (CONTROL_CFR1_BYPASS if self.cfr_bypass[1] else 0)
                | (CONTROL_DPD_BYPASS if self.dpd_bypass else 0)
                | (CONTROL_ADAPT_ENABLE if self.adapt_enable else 0))

    def writes(self, memory_taps, weights=True):
        """Register writes that bring a freshly reset block to these settings, in order."""
        result = []
        for stage in range(2):
            base = ADDR_CFR[stage]
            result.append((base + CFR_THRESHOLD, self.threshold[stage]))
            result.append((base + CFR_THRESHOLD_SQ, self.threshold_sq[stage]))
        for k, word in enumerate(self.pulse):
            if word:
                result.append((ADDR_PULSE + 4 * k, word))
        if list(self.coefficients) != list(dpd.RESET_BANK):
            for index, word in enumerate(self.coefficients):
                if dpd.index_used(index, memory_taps):
                    result.append((ADDR_SHADOW + 4 * index, word))
            result.append((ADDR_COMMAND, COMMAND_SWAP))
        if self.capture_delay:
            result.append((ADDR_CAPTURE_DELAY, self.capture_delay))
        if self.loop_gain != 0x00004000:
            result.append((ADDR_LOOP_GAIN, self.loop_gain))
        for address, value in ((ADDR_STEP_SHIFT, self.step_shift), (ADDR_ERROR_SHIFT, self.error_shift),
                               (ADDR_BASIS_SHIFT, self.basis_shift)):
            if value is not None:
                result.append((address, value))
        if weights and self.weights is not None:
            for index, weight in enumerate(self.weights):
                result.append((ADDR_WEIGHT + 4 * index, weight & 0xFFFF))
        result.append((ADDR_CONTROL, self.control()))
        return result


# stimulus

@dataclass
class SlotInput:
    """What the bench drives in one of its four-cycle slots."""

    tx_valid: bool = False
    tx_data: int = 0
    tx_phase: int = 0
    fb_valid: bool = False
    fb_data: int = 0
    fb_phase: int = 0


def stimulus_cycles(slots):
    """Per-cycle input dicts for stream.InputStage."""
    cycles = []
    for slot in slots:
        for phase in range(SLOT_CYCLES):
            tx = slot.tx_valid and slot.tx_phase == phase
            fb = slot.fb_valid and slot.fb_phase == phase
            cycles.append(dict(tx_valid=int(tx), tx_data=slot.tx_data if tx else 0,
                               fb_valid=int(fb), fb_data=slot.fb_data if fb else 0, relock=0))
    return cycles


@dataclass
class Slot:
    """One slot of an internal slot stream; source is the stream slot of its sample."""

    start: int
    length: int
    valid: bool
    data: int
    source: int = -1
    clipped: bool = False


@dataclass
class Event:
    """A register change seen by the core from cycle `cycle` of the stream on."""

    cycle: int
    unit: str
    value: object = None


@dataclass
class Result:
    outputs: list
    x0: list
    fb: list
    x1: list
    x2: list
    y: list
    phase_errors: int
    locked: bool
    peak_counts: tuple
    skip_counts: tuple
    active: list
    shadow: list
    clips: list


def _cfr_stage(settings, stage):
    unit = cfr.CfrStage()
    unit.write_threshold(settings.threshold[stage])
    unit.write_threshold_sq(settings.threshold_sq[stage])
    unit.set_pulse([unpack_iq(word) for word in settings.pulse])
    unit.set_bypass(settings.cfr_bypass[stage])
    return unit


def bypass_reaches(change, slot_start):
    """True when a dpd_bypass change seen from cycle `change` decides the sample whose
    in_first reaches u_dpd in cycle slot_start; bypass is taken with the basis set."""
    return change <= slot_start + dpd.LATCH


def _first_slot_seeing(slots, cycle):
    """Index of the first slot whose settings, read in its cycle 1, include a change made at `cycle`."""
    for n, slot in enumerate(slots):
        if slot.start + 1 >= cycle:
            return n
    return len(slots)


class Chain:
    """The streaming path from ports to ports for one stretch between resets.

    Cycles count from the bench's stream origin, the cycle in which slot 0 of the
    stimulus begins at the ports.
    """

    def __init__(self, settings, memory_taps=2):
        self.settings = settings
        self.memory_taps = memory_taps

    def run(self, slots, events=(), tail_slots=64):
        settings = self.settings
        slots = list(slots) + [SlotInput()] * tail_slots
        cycles = stimulus_cycles(slots)
        for event in events:
            if event.unit == "relock":
                cycles[event.cycle]["relock"] = 1

        # u_input, per cycle
        front = stream.InputStage()
        x0 = []
        fb = []
        phase_errors = 0
        source = {}
        for c, inputs in enumerate(cycles):
            out = front.step(**inputs)
            phase_errors += out["phase_error_event"]
            if inputs["tx_valid"]:
                source[c + 1] = c // SLOT_CYCLES
            if out["x_first"]:
                x0.append(Slot(c, 0, bool(out["x_valid"]), out["x_data"],
                               source.get(c, -1) if out["x_valid"] else -1))
                fb.append(Slot(c, 0, bool(out["fb_valid"]), out["fb_data"]))
        for n, slot in enumerate(x0):
            end = x0[n + 1].start if n + 1 < len(x0) else len(cycles)
            slot.length = end - slot.start
            fb[n].length = slot.length
        locked = bool(front.outputs()["phase_locked"])

        # CFR stages
        stages = [_cfr_stage(settings, 0), _cfr_stage(settings, 1)]
        x1 = self._cfr(stages[0], x0, [e for e in events if e.unit == "cfr0"])
        x2 = self._cfr(stages[1], x1, [e for e in events if e.unit == "cfr1"])

        # predistorter: a change at cycle T reaches the samples latched from T on
        core = dpd.Predistorter(self.memory_taps)
        core.banks.active = list(settings.coefficients)
        core.banks.shadow = list(settings.coefficients)
        bypass = settings.dpd_bypass
        changes = sorted((e for e in events if e.unit in ("dpd_bypass", "swap", "shadow")), key=lambda e: e.cycle)
        y = []
        for slot in x2:
            swap = False
            while changes and bypass_reaches(changes[0].cycle, slot.start):
                change = changes.pop(0)
                if change.unit == "dpd_bypass":
                    bypass = bool(change.value)
                elif change.unit == "shadow":
                    core.banks.shadow = list(change.value)
                else:
                    swap = True
            word = core.step(slot.data, slot.valid, bypass, swap)
            y.append(Slot(slot.start + dpd.LATENCY, slot.length, slot.valid, word if slot.valid else 0,
                          slot.source, any(core.clipped)))

        # u_output; output_clipped is high in the cycle a clipped sample enters it
        outputs = [(slot.start + OUTPUT_LATENCY, slot.source, slot.data) for slot in y if slot.valid]
        clips = [slot.start for slot in y if slot.valid and slot.clipped]
        return Result(outputs, x0, fb, x1, x2, y, phase_errors, locked,
                      tuple(s.peak_count for s in stages), tuple(s.skip_count for s in stages),
                      list(core.banks.active), list(core.banks.shadow), clips)

    @staticmethod
    def _cfr(unit, slots, events):
        """Run one stage; the output of a slot leaves LATENCY_CYCLES after it entered."""
        events = sorted(events, key=lambda e: e.cycle)
        padded = slots + [Slot(slots[-1].start + SLOT_CYCLES * (k + 1), SLOT_CYCLES, False, 0)
                          for k in range(cfr.LATENCY_SLOTS)]
        words = []
        for n, slot in enumerate(padded):
            while events and _first_slot_seeing(padded, events[0].cycle) <= n:
                event = events.pop(0)
                apply_cfr_event(unit, event.value)
            i, q = unpack_iq(slot.data) if slot.valid else (0, 0)
            words.append(unit.step(slot.valid, i, q))
        result = []
        for n, slot in enumerate(slots):
            valid, i, q = words[n + cfr.LATENCY_SLOTS]
            result.append(Slot(slot.start + cfr.LATENCY_CYCLES, slot.length, valid,
                               pack_iq(i, q) if valid else 0, slot.source))
        return result


def apply_cfr_event(unit, change):
    """change is (field, value): bypass, threshold, threshold_sq or (tap, word)."""
    name, value = change
    if name == "bypass":
        unit.set_bypass(value)
    elif name == "threshold":
        unit.write_threshold(value)
    elif name == "threshold_sq":
        unit.write_threshold_sq(value)
    elif name == "tap":
        index, word = value
        unit.write_tap(index, *unpack_iq(word))
    else:
        raise ValueError(name)


# output clip count

class ClipRegisters:
    """CLIP_COUNT, STATUS[14] and IRQ_ENABLE[14] of u_ctrl, clocked once a cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.count = 0
        self.sticky = False
        self.enable = False

    def clock(self, clipped=False, writes=()):
        """End of a cycle with output_clipped and the register writes (address, data) performed in it.

        A sample clipped in the cycle of a clearing write is counted after the clear, and
        STATUS[14] set and cleared in one cycle stays set.
        """
        cleared = False
        status_clear = False
        for address, data in writes:
            if address == ADDR_CLIP_COUNT:
                cleared = True
            elif address == ADDR_STATUS:
                status_clear = status_clear or bool(data & STATUS_OUTPUT_CLIPPED)
            elif address == ADDR_IRQ_ENABLE:
                self.enable = bool(data & STATUS_OUTPUT_CLIPPED)
        if cleared:
            self.count = int(clipped)
        elif clipped and self.count != CLIP_COUNT_FULL:
            self.count += 1
        self.sticky = (self.sticky and not status_clear) or bool(clipped)

    def read(self, address):
        """Bits of a register that these fields give, as a bus read during this cycle returns them."""
        if address == ADDR_CLIP_COUNT:
            return self.count
        if address == ADDR_STATUS:
            return STATUS_OUTPUT_CLIPPED if self.sticky else 0
        if address == ADDR_IRQ_ENABLE:
            return STATUS_OUTPUT_CLIPPED if self.enable else 0
        raise ValueError(f"no clip field at {address:03x}")

    def interrupt(self):
        """STATUS[14] and its enable: the bit's part of irq, one cycle later."""
        return self.sticky and self.enable


def clip_timeline(clips, writes, probes):
    """Clip fields as they are during each probe cycle.

    clips holds the cycles in which output_clipped is high, writes (cycle, address, data)
    the register writes performed in their cycle, and probes (cycle, address) the reads,
    address None for the interrupt term. Returns the values in the order of probes.
    """
    registers = ClipRegisters()
    events = {}
    for cycle in clips:
        events.setdefault(cycle, [False, []])[0] = True
    for cycle, address, data in writes:
        events.setdefault(cycle, [False, []])[1].append((address, data))
    order = sorted(range(len(probes)), key=lambda n: probes[n][0])
    pending = sorted(events)
    values = [None] * len(probes)
    for n in order:
        cycle, address = probes[n]
        while pending and pending[0] < cycle:
            clipped, performed = events[pending.pop(0)]
            registers.clock(clipped, performed)
        values[n] = registers.interrupt() if address is None else registers.read(address)
    return values


# capture and adaptation

def capture_images(result, start_slot, delay):
    """SRAM images and valid flag of a capture whose first x slot is result.x2[start_slot]."""
    first = result.x2[start_slot]
    x_slots = [(s.valid, s.data) for s in result.x2[start_slot:start_slot + adapt.SAMPLES]]
    fb_index = max(n for n, s in enumerate(result.fb) if s.start <= first.start)
    fb_slots = [(s.valid, s.data) for s in result.fb[fb_index:fb_index + delay + adapt.SAMPLES]]
    if len(x_slots) < adapt.SAMPLES or len(fb_slots) < delay + adapt.SAMPLES:
        raise ValueError("stream too short for the capture")
    return adapt.capture(x_slots, fb_slots, delay)


def update(settings, x_ram, fb_ram, shadow, memory_taps):
    """New shadow bank after one update from these captures."""
    return adapt.update(x_ram, fb_ram, settings.weights, settings.loop_gain, settings.step_shift,
                        settings.error_shift, settings.basis_shift, shadow, memory_taps)


# power amplifier of the convergence run, in the same integer steps as the testbench's

PA_C3 = 6554     # 0.20, Q1.15
PA_C5 = 3277     # 0.10, Q1.15
PA_GAIN = (-6554, 11351)    # 0.8 at 120 degrees, Q2.14


def _clamp16(value):
    return max(-32768, min(32767, value))


def power_amplifier(word):
    """Memoryless odd-order compression, then scale and rotation."""
    i, q = unpack_iq(word)
    p1 = (i * i + q * q) >> 15
    p2 = (p1 * p1) >> 15
    gain = 32768 - ((PA_C3 * p1) >> 15) - ((PA_C5 * p2) >> 15)
    f_i = (i * gain) >> 15
    f_q = (q * gain) >> 15
    g_i, g_q = PA_GAIN
    return pack_iq(_clamp16((f_i * g_i - f_q * g_q) >> 14), _clamp16((f_i * g_q + f_q * g_i) >> 14))


def loop_gain_for_pa():
    """Q2.14 loop gain g that undoes the amplifier's scale and rotation."""
    g_i, g_q = PA_GAIN
    norm = g_i * g_i + g_q * g_q
    # g = 1/G = conj(G)/|G|^2, in Q2.14: (2^28 * conj(G)) / |G|^2 with G in Q2.14
    real = round(g_i * (1 << 28) / norm)
    imag = round(-g_q * (1 << 28) / norm)
    return pack_iq(real, imag)
