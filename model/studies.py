#!/usr/bin/env python3
# Goldeneye-DPD model studies

import argparse
import math
import pathlib
import subprocess
import sys
import textwrap

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import dpd_model
from dpd_model import COMMIT_ADDRESS, DELAY_ADDRESS, ECHO_ADDRESS, STAGE_ADDRESSES

ROOT = pathlib.Path(__file__).resolve().parent.parent
SAMPLE_PERIOD_NS = 4.348
TIME_CONSTANT_DECAYS = (3922, 4061, 4078, 4087)


def time_constant_us(decay):
    return -SAMPLE_PERIOD_NS / math.log(decay / 4096) / 1000


def state_decay_words(decay2):
    """Time constant of the two-sample loop in words."""
    return -1 / math.log(decay2 / 4096)


def configured_model(stage1=None, echoes=()):
    """Return a model whose first commit has landed, with stage 2 and the FIR at reset values."""
    model = dpd_model.DpdModel()
    if stage1:
        for offset, code in zip(range(0, 20, 4), stage1):
            model.write(STAGE_ADDRESSES[0] + offset, code & 0xFFF)
    for k, (gain, delay) in enumerate(echoes):
        model.write(ECHO_ADDRESS + 8 * k, gain & 0x3FF)
        model.write(DELAY_ADDRESS + 8 * k, delay)
    model.write(COMMIT_ADDRESS, 1)
    model.step(0, 0, True)
    return model


def word(x_even, x_odd):
    return (x_even & 0xFFFF) | ((x_odd & 0xFFFF) << 16)


def output_samples(outputs):
    return [dpd_model.signed(data >> (16 * half), 16) for data, _ in outputs for half in (0, 1)]


def table(header, rows):
    """Return an RST simple table."""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[i]) for row in cells) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in cells[1:]]
    return "\n".join(lines + [rule])


# R1 settled step

R1_GAINS = (0.01, 0.02, 0.10)
R1_STEPS = (16384, 16383)


def study_r1():
    rows = []
    worst = 0.0
    worst_lsb = 0.0
    for decay in TIME_CONSTANT_DECAYS:
        for nominal in R1_GAINS:
            for step in R1_STEPS:
                gain = round(nominal * 2048)
                coefficients = dpd_model.recipe(decay, gain)
                words = int(20 * state_decay_words(coefficients[1])) + 50
                outputs = configured_model(coefficients).run([(word(step, step), 1, 0)] * words)
                settled = output_samples(outputs[-1:])
                target = (1 + gain / 2048) * step
                error = max(abs(y - target) for y in settled) / target
                nominal_error = max(abs(y - (1 + nominal) * step) for y in settled) / ((1 + nominal) * step)
                worst = max(worst, error, nominal_error)
                worst_lsb = max(worst_lsb, max(abs(y - target) for y in settled))
                rows.append([decay, "%.2f" % time_constant_us(decay), gain, "%.3f" % (100 * gain / 2048), step,
                             "%.1f" % target, settled[0], settled[1], "%.4f" % (100 * error),
                             "%.4f" % (100 * nominal_error)])
                print("r1 d %d A %4d step %d: settled %d %d against %.1f, error %.4f%%" % (
                    decay, gain, step, settled[0], settled[1], target, 100 * error), flush=True)
    passed = worst <= 0.001
    text = table(["d", "tau (us)", "A code", "A (%)", "X", "(1+A) X", "even", "odd", "error (%)",
                  "against nominal A (%)"], rows)
    summary = [
        "The largest settled error is %.4f%% of the target, against a limit of 0.1%%. Against the A code the "
        "even and odd outputs settle within %.2f LSB, and the remaining error comes from coding 1%% as "
        "20/2048 (0.977%%)." % (100 * worst, worst_lsb),
        "A step that is not a multiple of 16 settles lower by up to 3B (see R2), which stays far below the "
        "limit for these gains and time constants. Larger gains at longer time constants were not part of "
        "this run."]
    return passed, text, summary


# R2 two-sample form against the one-sample filter

R2_STEP = 16384
R2_SWEEP_STEPS = (16000, -16000, 16383, -16383, 1001, -1001, 15, -15)
R2_SWEEP_GAINS = (2047, -2048, 205)
R2_RELATIVE = 0.0025
R2_ABSOLUTE = 1.0


def residue_bound(gain, decay2):
    """B of the specification, in sample LSBs."""
    return abs(gain) / 2048 / 256 * 4096 / (4096 - decay2)


def step_difference(decay, step, gains, words):
    """Return the largest state difference (samples) and output difference per gain (LSB)."""
    coefficients = dpd_model.recipe(decay, 0)
    ideal_decay = decay / 4096
    state = 0
    reference = 0.0
    state_difference = 0.0
    output_difference = [0.0] * len(gains)
    for _ in range(words):
        reference_even = ideal_decay * reference + (1 - ideal_decay) * step
        reference = ideal_decay * reference_even + (1 - ideal_decay) * step
        for index, gain in enumerate(gains):
            y_even, y_odd, state_next = dpd_model.stage_word(coefficients[:4] + (gain,), state, step, step)
            output_difference[index] = max(output_difference[index],
                                           abs(y_even - step - gain / 2048 * reference_even),
                                           abs(y_odd - step - gain / 2048 * reference))
        state_difference = max(state_difference, abs(state_next / 256 - reference))
        state = state_next
    return state_difference, output_difference


def study_r2():
    rows = []
    for decay in TIME_CONSTANT_DECAYS:
        decay2 = dpd_model.recipe(decay, 0)[1]
        words = int(12 * state_decay_words(decay2)) + 20
        state_difference, (output_205, output_2047) = step_difference(decay, R2_STEP, (205, 2047), words)
        bound = R2_RELATIVE * R2_STEP + 3 * residue_bound(2047, decay2) + R2_ABSOLUTE
        rows.append([decay, decay2, "%.2f" % state_difference, "%.3f" % (100 * state_difference / R2_STEP),
                     "%.2f" % output_205, "%.2f" % output_2047, "%.2f" % bound])
        print("r2 d %d: state %.2f samples (%.3f%% of the step), output %.2f LSB at A 0.1, %.2f at A 1.0" % (
            decay, state_difference, 100 * state_difference / R2_STEP, output_205, output_2047), flush=True)
    text = table(["d", "d2", "state diff", "% of step", "out diff A 0.1", "out diff A 1.0",
                  "bound A 1.0"], rows)

    # sweep every decay code against the stated bound
    worst = (0.0, None)
    relative_peak = (0.0, None)
    for decay in range(1, 4096):
        decay2 = dpd_model.recipe(decay, 0)[1]
        words = int(12 * state_decay_words(decay2)) + 20 if decay2 else 20
        for step in R2_SWEEP_STEPS:
            state_difference, differences = step_difference(decay, step, R2_SWEEP_GAINS, words)
            if abs(step) >= 16000 and state_difference / abs(step) > relative_peak[0]:
                relative_peak = (state_difference / abs(step), decay)
            for gain, difference in zip(R2_SWEEP_GAINS, differences):
                bound = R2_RELATIVE * abs(gain / 2048 * step) + 3 * residue_bound(gain, decay2) + R2_ABSOLUTE
                if difference / bound > worst[0]:
                    worst = (difference / bound, (decay, step, gain, difference, bound))
        if decay % 512 == 0:
            print("r2 sweep at d %d, worst ratio so far %.3f" % (decay, worst[0]), flush=True)
    decay, step, gain, difference, bound = worst[1]
    summary = [
        "Over every d from 1 to 4095, steps of %s and A codes %s, the largest output difference is %.3f of "
        "the bound (%.2f LSB against %.2f LSB at d = %d, step %d, A code %d). The largest state difference "
        "for steps of 16,000 or more is %.3f%% of the step, at d = %d." % (
            ", ".join(str(s) for s in R2_SWEEP_STEPS), ", ".join(str(g) for g in R2_SWEEP_GAINS),
            worst[0], difference, bound, decay, step, gain, 100 * relative_peak[0], relative_peak[1]),
        "The relative part of the bound comes from rounding d2, which moves the pole of the two-sample loop "
        "by up to half an LSB. The absolute part comes from the floors of the loop product and of the two "
        "input products, each of which loses less than one state LSB per word, so the loop can settle up to "
        "3 x 4096/(4096 - d2) state LSBs low (3B at the output), and from the output rounding. At the "
        "design review's case the difference is now %s%% of the step, where the earlier form with the gain "
        "inside the loop was 2%% of the correction." % rows[0][3],
        "Other step heights and gains were not swept, and the bound is for step responses only."]
    print("r2 " + summary[0])
    return worst[0] <= 1.0, text, summary


# R3 floor residue after a negative pulse

R3_DECAYS = (4078, 4092, 4095)
R3_GAINS = (205, 2047, -2048)
R3_IDLE_WORDS = 20000
R3_PULSES = ((-16384, 2000), (-16384, 3), (-3000, 40), (16384, 3))


def study_r3():
    rows = []
    passed = True
    for decay in R3_DECAYS:
        for gain in R3_GAINS:
            coefficients = dpd_model.recipe(decay, gain)
            bound = residue_bound(gain, coefficients[1])
            for amplitude, length in R3_PULSES:
                model = configured_model(coefficients)
                lines = [(word(amplitude, amplitude), 1, 0)] * length + [(0, 1, 0)] * R3_IDLE_WORDS
                states = []
                idle = []
                for i, (data, valid, _) in enumerate(lines):
                    output = model.step(data, valid, i == 0)
                    states.append(model.states[0])
                    if i >= length:
                        idle += output_samples([output])
                frozen = max(i for i in range(1, len(states)) if states[i] != states[i - 1]) + 1
                settled = idle[2 * (frozen - length):]
                largest = max(abs(y) for y in settled)
                tail = max(abs(y) for y in idle)
                ok = frozen < len(lines) - 100 and largest <= bound + 0.5 and (bound >= 0.49 or largest == 0)
                if amplitude > 0:
                    ok &= states[-1] == 0 and largest == 0
                passed &= ok
                rows.append([decay, gain, "%d x %d" % (amplitude, length), "%.3f" % bound, frozen - length,
                             states[-1], settled[-1], largest, tail, "pass" if ok else "FAIL"])
                print("r3 d %d A %5d pulse %6d x %4d: frozen after %5d idle words, state %5d, output %d "
                      "(B %.3f) %s" % (decay, gain, amplitude, length, frozen - length, states[-1],
                                       settled[-1], bound, "pass" if ok else "FAIL"), flush=True)
    text = table(["d", "A code", "pulse (words)", "B", "idle words to freeze", "state", "output",
                  "frozen peak", "idle peak", "check"], rows)
    frozen_2047 = {decay: max(row[7] for row in rows if row[:2] == [decay, 2047]) for decay in R3_DECAYS}
    bound_2047 = {row[0]: row[3] for row in rows if row[1] == 2047}
    longest = max(row[4] for row in rows)
    summary = [
        "The check is abs(y) <= B + 0.5 once the state has stopped changing, y = 0 where B < 0.49, and a zero "
        "state after a positive pulse. Every run %s." % ("passes" if passed else "does not pass"),
        "With A code 2047 the largest frozen output is %s LSB at d = %s (B = %s). The bound holds only once "
        "the state has stopped changing, since the tail itself is far larger (idle peak) and the last part "
        "of it decays by one state LSB per word. From a long full-scale pulse the state froze after %d idle "
        "words at d = 4095." % (", ".join(str(frozen_2047[d]) for d in R3_DECAYS),
                                ", ".join(str(d) for d in R3_DECAYS),
                                ", ".join(bound_2047[d] for d in R3_DECAYS), longest),
        "Stage 2 was the identity in every run. In the cascade the frozen output of stage 1 is a constant "
        "input to stage 2 and the FIR, which scale it by their DC gains, and this was not run."]
    return passed, text, summary


# R4 echo correction residual

R4_DELAY = 100
R4_PULSE = 16384
R4_WIDTH = 40


def echo_residual(echo, gain_code):
    samples = 2 * 600
    pulse = [R4_PULSE if 10 <= n < 10 + R4_WIDTH else 0 for n in range(samples)]
    channel = [pulse[n] + (round(echo * pulse[n - R4_DELAY]) if n >= R4_DELAY else 0) for n in range(samples)]
    model = configured_model(echoes=[(gain_code, R4_DELAY)])
    lines = [(word(channel[2 * i], channel[2 * i + 1]), 1, 0) for i in range(samples // 2)]
    output = output_samples(model.run(lines))
    before = max(abs(channel[n] - pulse[n]) for n in range(samples))
    after = max(abs(output[n] - pulse[n]) for n in range(samples))
    return before, after


def study_r4():
    rows = []
    passed = True
    for echo in (0.003, 0.001):
        for label, lsb in (("10-bit, 2^-11", 2048), ("9-bit, 2^-9", 512)):
            gain_code = -round(echo * lsb) * (2048 // lsb)
            before, after = echo_residual(echo, gain_code)
            limit = R4_PULSE / 4096 + 1
            check = "-"
            if lsb == 2048:
                check = "pass" if after <= limit else "FAIL"
                passed &= after <= limit
            rows.append(["%.1f" % (100 * echo), label, gain_code, "%.4f" % (100 * gain_code / 2048), before,
                         after, "%.4f" % (100 * after / R4_PULSE), check])
            print("r4 echo %.1f%% gain %s code %d: echo %d LSB, residual %d LSB (%.4f%%)" % (
                100 * echo, label, gain_code, before, after, 100 * after / R4_PULSE), flush=True)
    text = table(["echo (%)", "gain format", "r code", "r (%)", "echo (LSB)", "residual (LSB)",
                  "residual (%)", "check"], rows)
    summary = [
        "The residual must stay within half a gain LSB of the pulse plus one output LSB (%d LSB for a "
        "pulse of %d). With the 10-bit gain a 0.3%% echo leaves %s LSB (%s%%), and a 0.1%% echo is "
        "corrected to %s LSB. The 9-bit gain leaves %s LSB and %s LSB." % (
            R4_PULSE / 4096 + 1, R4_PULSE, rows[0][5], rows[0][6], rows[2][5], rows[1][5], rows[3][5]),
        "Only an even delay and one tap were run, and the echo of the correction itself (at 200 samples, "
        "below a quarter of an LSB) is part of the measured residual."]
    return passed, text, summary


# Records and mutants

STUDIES = {
    "r1": ("R1, settled step of a correction stage", study_r1,
           "A step X of 16384 or 16383 on both samples of every word goes through stage 1 (recipe coefficients) "
           "with stage 2 and the FIR at their reset values, for 20 loop time constants. The settled "
           "even and odd outputs are compared with (1 + A) X for the A code and for the nominal A."),
    "r2": ("R2, two-sample stage against the one-sample filter", study_r2,
           "A stage with recipe coefficients is compared with the one-sample filter "
           "s[n] = d s[n-1] + (1-d) x[n] in floating point with the same d, and y = x + A s unrounded, "
           "over 12 loop time constants of a step. The table gives the four time constants (d = 3922 is "
           "also the design review's case) with a step of 16384. The sweep then checks every d against "
           "the bound 0.25% of abs(A X) + 3B + 1 LSB, with B as in the specification's floor residue section."),
    "r3": ("R3, floor residue after a negative pulse", study_r3,
           "Stage 1 (recipe coefficients) takes a pulse (amplitude x words) and then 20,000 idle words, with stage 2 "
           "and the FIR at their reset values. The run records when the state stops changing, the frozen "
           "output, the largest output after that point and the largest output over the whole idle stretch."),
    "r4": ("R4, residual of a corrected echo", study_r4,
           "A pulse of 16384 for 40 samples passes a channel with an echo at 100 samples, rounded to 16 bits, "
           "and the block corrects it with one reflection tap at D = 100 and r = -round(echo x 2048). The "
           "residual is the largest output error against the clean pulse. The 9-bit gain of the first plan "
           "is shown for comparison with codes that are multiples of 4."),
}

MUTANT_STUDIES = ("r1", "r3", "r4")
MUTANTS = {
    "floor-rounding": ("round_half_up", lambda value, shift: value >> shift),
    "recipe-weight": ("recipe", lambda decay, gain: (decay, (decay * decay + 2048) >> 12, 4096 - decay,
                                                     decay - ((decay * decay + 2048) >> 12) + 1, gain)),
}


def git_commit():
    status = subprocess.run(["git", "status", "--porcelain", "model"], cwd=ROOT, capture_output=True, text=True)
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if status.returncode or head.returncode or status.stdout.strip():
        return "uncommitted"
    return head.stdout.strip()


def run_mutants():
    """Return {mutant: [studies that fail]}; R2 is left out, since its sweep takes a minute."""
    caught = {}
    for mutant, (attribute, replacement) in MUTANTS.items():
        original = getattr(dpd_model, attribute)
        setattr(dpd_model, attribute, replacement)
        try:
            caught[mutant] = [name for name in MUTANT_STUDIES if not STUDIES[name][1]()[0]]
        finally:
            setattr(dpd_model, attribute, original)
        print("mutant %s fails %s" % (mutant, ", ".join(caught[mutant]) or "nothing"), flush=True)
    return caught


def write_record(name, passed, text, summary, caught):
    title, _, method = STUDIES[name]
    heading = "Model run " + title
    command = " ".join(["python3 model/studies.py"] + sys.argv[1:])
    paragraphs = ["Command ``%s`` at commit %s." % (command, git_commit()), method]
    results = [summary[0] + (" PASS." if passed else " FAIL.")] + summary[1:]
    mutants = []
    for mutant, failing in caught.items():
        if name in MUTANT_STUDIES:
            verdict = "fails this study" if name in failing else "passes this study"
            mutants.append("The mutant ``%s`` (a replaced ``%s``) %s." % (mutant, MUTANTS[mutant][0], verdict))
    if mutants:
        results.append("A model with a deliberate fault must fail at least one study, so ``--mutants`` runs "
                       "R1, R3 and R4 again on faulty models. " + " ".join(mutants))
    body = [heading, "=" * len(heading), ""]
    body += [textwrap.fill(paragraph, 100) + "\n" for paragraph in paragraphs]
    body += [text, ""]
    body += [textwrap.fill(paragraph, 100) + "\n" for paragraph in results]
    path = ROOT / "runs" / ("model_%s.rst" % name)
    path.parent.mkdir(exist_ok=True)
    path.write_text("\n".join(body))
    print("wrote %s" % path.relative_to(ROOT))


def main():
    parser = argparse.ArgumentParser(description="Run the model studies and write their records.")
    parser.add_argument("studies", nargs="*", help="any of %s (default all)" % ", ".join(STUDIES))
    parser.add_argument("--mutants", action="store_true", help="also run R1, R3 and R4 on faulty models")
    parser.add_argument("--no-record", action="store_true")
    arguments = parser.parse_args()
    names = arguments.studies or list(STUDIES)
    unknown = set(names) - set(STUDIES)
    if unknown:
        parser.error("unknown study %s" % ", ".join(sorted(unknown)))

    results = {}
    for name in names:
        print("== %s" % STUDIES[name][0], flush=True)
        results[name] = STUDIES[name][1]()
        print(results[name][1])
        print("\n".join(results[name][2]), "PASS" if results[name][0] else "FAIL", flush=True)

    caught = run_mutants() if arguments.mutants else {}
    if caught and not all(caught.values()):
        print("FAIL: a mutant passes every study")
    if not arguments.no_record:
        for name in names:
            write_record(name, *results[name], caught)

    failed = [name for name in names if not results[name][0]]
    print("FAIL: %s" % ", ".join(failed) if failed else "PASS: %s" % ", ".join(names))
    return 1 if failed or (caught and not all(caught.values())) else 0


if __name__ == "__main__":
    sys.exit(main())
