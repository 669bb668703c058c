"""Stream ports (u_input, u_output): phase lock, drop rules and output masking, per cycle."""

RELEASE_SLOTS = 50


class InputStage:
    """Cycle model of u_input. step() returns the outputs during the cycle."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.phase = 0
        self.locked = False
        self.empty_slots = 0
        self.x_first = 0
        self.x_valid = 0
        self.x_data = 0
        self.fb_valid = 0
        self.fb_data = 0
        self.error_event = 0

    def outputs(self):
        return {
            "x_first": self.x_first,
            "x_valid": self.x_valid,
            "x_data": self.x_data,
            "fb_valid": self.fb_valid,
            "fb_data": self.fb_data,
            "phase_locked": int(self.locked),
            "phase_error_event": self.error_event,
        }

    def step(self, rst=0, tx_valid=0, tx_data=0, fb_valid=0, fb_data=0, relock=0):
        outputs = self.outputs()
        if rst:
            self.reset()
            return outputs

        slot_busy = self.x_valid and self.phase != 0
        lock_now = tx_valid and not self.locked and not slot_busy
        accept_point = (self.locked and self.phase == 0) or lock_now
        slot_start = self.phase == 0 or lock_now
        accept_tx = tx_valid and accept_point
        accept_fb = fb_valid and accept_point
        drop = (tx_valid and not accept_point) or (fb_valid and self.locked and self.phase != 0)
        release = (self.locked and self.phase == 0 and not tx_valid
                   and self.empty_slots == RELEASE_SLOTS - 1)

        if not self.locked:
            self.empty_slots = 0
        elif self.phase == 0:
            self.empty_slots = 0 if tx_valid or release else self.empty_slots + 1

        if relock or release:
            self.locked = False
        elif lock_now:
            self.locked = True

        self.x_first = int(slot_start)
        if slot_start:
            self.x_valid = int(bool(accept_tx))
            self.x_data = tx_data if accept_tx else 0
            self.fb_valid = int(bool(accept_fb))
            self.fb_data = fb_data if accept_fb else 0
        self.phase = 1 if slot_start else (self.phase + 1) % 4
        self.error_event = int(bool(drop))
        return outputs


class OutputStage:
    """Cycle model of u_output."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.tvalid = 0
        self.tdata = 0

    def step(self, rst=0, in_first=0, in_valid=0, in_data=0):
        outputs = {"tx_out_tvalid": self.tvalid, "tx_out_tdata": self.tdata}
        if rst:
            self.reset()
        else:
            send = in_first and in_valid
            self.tvalid = int(bool(send))
            self.tdata = in_data if send else 0
        return outputs


def slots(firsts, valids, datas):
    """Group a slot stream into slots: (start cycle, length, valid, data)."""
    starts = [c for c, f in enumerate(firsts) if f]
    result = []
    for n, start in enumerate(starts):
        end = starts[n + 1] if n + 1 < len(starts) else len(firsts)
        result.append((start, end - start, valids[start], datas[start]))
    return result


def run_input(cycles):
    """Run u_input over a list of per-cycle input dicts; return per-cycle outputs."""
    stage = InputStage()
    return [stage.step(**inputs) for inputs in cycles]
