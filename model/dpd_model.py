# Goldeneye-DPD reference model

import copy

LATENCY = 10
COMMIT_ADDRESS = 0x008
STAGE_ADDRESSES = (0x100, 0x140)
TAP_ADDRESS = 0x200
ECHO_ADDRESS = 0x300
DELAY_ADDRESS = 0x304
DELAY_MIN = 8
DELAY_MAX = 1000


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def signed(code, bits):
    code &= (1 << bits) - 1
    return code - (1 << bits) if code >> (bits - 1) else code


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def recipe(decay, gain):
    """Return the five codes of one stage (d, d2, w0, w1, A) from its decay and gain codes."""
    decay2 = (decay * decay + 2048) >> 12
    weight0 = 4096 - decay
    weight1 = 4096 - decay2 - weight0
    return decay, decay2, weight0, weight1, gain


def stage_word(coefficients, state, x_even, x_odd):
    """Run one word through a stage; return (y_even, y_odd, next state)."""
    decay, decay2, weight0, weight1, gain = coefficients
    input_term = ((weight1 * x_even) >> 4) + ((weight0 * x_odd) >> 4)
    state_even = ((decay * state) >> 12) + ((weight0 * x_even) >> 4)
    state_next = saturate(((decay2 * state) >> 12) + input_term, 24)
    y_even = saturate(round_half_up(256 * x_even + ((gain * state_even) >> 11), 8), 16)
    y_odd = saturate(round_half_up(256 * x_odd + ((gain * state_next) >> 11), 8), 16)
    return y_even, y_odd, state_next


def fir_sample(taps, cascade, n):
    return sum((tap * cascade(n - i)) >> 6 for i, tap in enumerate(taps))


def echo_sample(gains, delays, cascade, n, muted=()):
    return sum((gains[k] * cascade(n - delays[k])) >> 7 for k in range(4) if k not in muted)


def output_sample(accumulator):
    return saturate(round_half_up(accumulator, 4), 16)


class Registers:
    """One coefficient set as the register map holds it."""

    def __init__(self, fir_taps=2):
        self.fir_taps = fir_taps
        self.codes = {}
        for base in STAGE_ADDRESSES:
            for offset in range(0, 0x14, 4):
                self.codes[base + offset] = 0
        for i in range(fir_taps):
            self.codes[TAP_ADDRESS + 4 * i] = 0x400 if i == 0 else 0
        for k in range(4):
            self.codes[ECHO_ADDRESS + 8 * k] = 0
            self.codes[DELAY_ADDRESS + 8 * k] = DELAY_MIN

    def write(self, address, data):
        """Store a write as the slave does; return False where it answers with an error."""
        if address not in self.codes:
            return False
        if address in [DELAY_ADDRESS + 8 * k for k in range(4)]:
            self.codes[address] = max(DELAY_MIN, min(DELAY_MAX, data & 0x3FF))
        elif address in [ECHO_ADDRESS + 8 * k for k in range(4)]:
            self.codes[address] = data & 0x3FF
        else:
            self.codes[address] = data & 0xFFF
        return True

    def stage(self, index):
        base = STAGE_ADDRESSES[index]
        decay, decay2, weight0, weight1 = (self.codes[base + 4 * i] for i in range(4))
        return decay, decay2, weight0, weight1, signed(self.codes[base + 16], 12)

    def taps(self):
        return [signed(self.codes[TAP_ADDRESS + 4 * i], 12) for i in range(self.fir_taps)]

    def echo_gains(self):
        return [signed(self.codes[ECHO_ADDRESS + 8 * k], 10) for k in range(4)]

    def delays(self):
        return [self.codes[DELAY_ADDRESS + 8 * k] for k in range(4)]


class DpdModel:
    """Word-level model; run() returns the DAC word of each input word, LATENCY edges later."""

    def __init__(self, fir_taps=2):
        self.fir_taps = fir_taps
        self.reset()

    def reset(self):
        self.shadow = Registers(self.fir_taps)
        self.working = Registers(self.fir_taps)
        self.decode()
        self.commit_pending = False
        self.output_valid = False
        self.clear()

    def decode(self):
        working = self.working
        self.stages = [working.stage(0), working.stage(1)]
        self.taps = working.taps()
        self.echo_gains = working.echo_gains()
        self.delays = working.delays()

    def clear(self):
        self.states = [0, 0]
        self.history = []

    def write(self, address, data):
        if address == COMMIT_ADDRESS:
            self.commit_pending = True
            return True
        return self.shadow.write(address, data)

    def cascade(self, n):
        return self.history[n] if n >= 0 else 0

    def load_commit(self):
        """Take the shadows; return the taps whose earlier sample is muted in this word."""
        old_delays = self.delays
        self.working = copy.deepcopy(self.shadow)
        self.decode()
        self.commit_pending = False
        return {k for k in range(4) if self.delays[k] % 2 and self.delays[k] != old_delays[k]}

    def step(self, data, valid, tagged):
        muted = self.load_commit() if self.commit_pending else set()
        if tagged:
            self.clear()

        # run the cascade
        if valid:
            samples = [signed(data, 16), signed(data >> 16, 16)]
        else:
            samples = [0, 0]
        for index in range(2):
            y_even, y_odd, self.states[index] = stage_word(self.stages[index], self.states[index], *samples)
            samples = [y_even, y_odd]
        first = len(self.history)
        self.history.extend(samples)

        # add the FIR and the reflection taps
        result = 0
        for parity, n in enumerate((first, first + 1)):
            accumulator = fir_sample(self.taps, self.cascade, n)
            accumulator += echo_sample(self.echo_gains, self.delays, self.cascade, n, muted if parity == 0 else ())
            result |= (output_sample(accumulator) & 0xFFFF) << (16 * parity)

        # keep dac_valid high from the first valid word until a reset
        self.output_valid = self.output_valid or bool(valid)
        return result, int(self.output_valid)

    def run(self, lines, commits=()):
        """Filter a fresh stream of (data, valid, dac_sync) lines.

        Line 0 carries a clear tag, as does every line three after one with
        dac_sync set. A commit at word w means that word w is the first one
        processed with the shadow registers written before the call.
        """
        tags = {0} | {i + 3 for i, line in enumerate(lines) if line[2]}
        outputs = []
        for i, (data, valid, _) in enumerate(lines):
            if i in commits:
                self.commit_pending = True
            outputs.append(self.step(data, valid, i in tags))
        return outputs
