#!/usr/bin/env python3
# ============================================================================
# dpd_model.py : bit-exact model of the predistortion identifier
# ============================================================================
import argparse
import sys
import time
from types import SimpleNamespace

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and number formats
# ----------------------------------------------------------------------------
LANES         = 4
INPUTS        = 4
DELAYS        = 32
WINDOW        = 2048
TRANSFERS     = 256
TRANSFER_SIZE = 8
EXPORT_COUNT  = DELAYS

SAMPLE_BITS   = 8
ERROR_BITS    = 12
SCALED_BITS   = 16
EXPORT_BITS   = 16
POWER_BITS    = 28
MSE_BITS      = 32

TAP_MAX       = (1 << 22) - 1
TAP_MIN       = -TAP_MAX
TAP_FORBIDDEN = -(1 << 22)
MSE_MAX       = (1 << MSE_BITS) - 1
MU_DEFAULT    = 0x4000
DELAY_DEFAULT = 16
MANT_MAX      = 0xFFFF
SHIFT_MAX     = 31


class ModelError(AssertionError):
    pass


def require(condition, message):
    if not condition:
        raise ModelError(message)


# ----------------------------------------------------------------------------
# Scalar rules
# ----------------------------------------------------------------------------
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def error_value(acc, reference):
    diff = (reference << 20) - acc
    return saturate((diff + (1 << 16)) >> 17, ERROR_BITS)


def scaled_error(error, mant, shift):
    product = error * mant
    return saturate((product + (1 << (11 + shift))) >> (12 + shift), SCALED_BITS)


def tap_update(scaled, sample):
    return (scaled * sample + 1) >> 1


def tap_add(tap, update):
    result = min(max(tap + update, TAP_MIN), TAP_MAX)
    require(result != TAP_FORBIDDEN, "tap code -2^22 produced")
    return result


def export_tap(tap):
    return saturate((tap + (1 << 6)) >> 7, EXPORT_BITS)


def mse_add(total, error):
    return min(total + error * error, MSE_MAX)


def step_size(power, mu):
    require(0 <= power < (1 << POWER_BITS), "window power out of range")
    require(0 <= mu <= 0xFFFF, "MU out of range")
    if power == 0:
        return MANT_MAX, 0
    if (mu << 20) // power >= 1 << 16:
        return MANT_MAX, 0
    for shift in range(SHIFT_MAX + 1):
        quotient = (mu << (20 + shift)) // power
        if quotient >= 1 << 15:
            return quotient, shift
    return quotient, SHIFT_MAX


def step_register(mant, shift):
    return (shift << 16) | mant


def tap_register_write(value):
    tap = signed(value, 23)
    return max(tap, TAP_MIN)


def tap_register_read(tap):
    return tap & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Wide-bus maps
# ----------------------------------------------------------------------------
def sample_bit(sample, lane, bit):
    return 32 * sample + 8 * lane + bit


def export_bit(tap_input, lane, bit):
    return 64 * tap_input + 16 * lane + bit


def check_bus_maps():
    sample_bits = [sample_bit(s, l, b) for s in range(TRANSFER_SIZE)
                   for l in range(LANES) for b in range(SAMPLE_BITS)]
    export_bits = [export_bit(i, l, b) for i in range(INPUTS)
                   for l in range(LANES) for b in range(EXPORT_BITS)]
    require(sorted(sample_bits) == list(range(256)), "lpb/ref map is not one-to-one")
    require(sorted(export_bits) == list(range(256)), "tex map is not one-to-one")


check_bus_maps()


def pack_transfers(samples):
    samples = np.asarray(samples, dtype=np.int64)
    require(samples.shape == (LANES, WINDOW), "window shape")
    require(samples.min() >= -128 and samples.max() <= 127, "sample out of Q0.7")
    transfers = []
    for t in range(TRANSFERS):
        word = 0
        for s in range(TRANSFER_SIZE):
            for lane in range(LANES):
                byte = int(samples[lane, TRANSFER_SIZE * t + s]) & 0xFF
                word |= byte << sample_bit(s, lane, 0)
        transfers.append(word)
    return transfers


def capture(transfers):
    require(len(transfers) == TRANSFERS, "a snapshot is 256 transfers")
    samples = np.zeros((LANES, WINDOW), dtype=np.int64)
    for t, word in enumerate(transfers):
        for s in range(TRANSFER_SIZE):
            for lane in range(LANES):
                byte = (word >> sample_bit(s, lane, 0)) & 0xFF
                samples[lane, TRANSFER_SIZE * t + s] = signed(byte, SAMPLE_BITS)
    return samples


def memory_words(lane_samples):
    words = []
    for t in range(TRANSFERS):
        word = 0
        for s in range(TRANSFER_SIZE):
            word |= (int(lane_samples[TRANSFER_SIZE * t + s]) & 0xFF) << (8 * s)
        words.append(word)
    return words


def export_taps(taps):
    taps = np.asarray(taps, dtype=np.int64)
    return np.clip((taps + (1 << 6)) >> 7, -(1 << 15), (1 << 15) - 1)


def export_transfers(exported):
    transfers = []
    for group in range(EXPORT_COUNT):
        word = 0
        for lane in range(LANES):
            for tap_input in range(INPUTS):
                field = int(exported[lane, tap_input, group]) & 0xFFFF
                word |= field << export_bit(tap_input, lane, 0)
        transfers.append(word)
    return transfers


def window_power(loopback):
    loopback = np.asarray(loopback, dtype=np.int64)
    require(loopback.shape == (LANES, WINDOW), "window shape")
    power = int((loopback * loopback).sum())
    require(power < (1 << POWER_BITS), "window power exceeds 28 bits")
    return power


# ----------------------------------------------------------------------------
# Pass algorithm
# ----------------------------------------------------------------------------
def first_statistics_pass(delay):
    return max(DELAYS - 1, delay)


def check_operands(taps, loopback, reference, delay, mant, shift, passes):
    require(0 <= delay < WINDOW, "reference delay out of range")
    require(0 <= mant <= MANT_MAX and 0 <= shift <= SHIFT_MAX, "step out of range")
    require(loopback.shape[0] == INPUTS and loopback.shape[1] >= passes, "loopback shape")
    require(reference.shape[0] == taps.shape[0], "one reference per lane")
    require(reference.shape[1] >= passes - delay, "reference too short")
    require(taps.shape[1:] == (INPUTS, DELAYS), "taps shape")
    require(np.abs(taps).max(initial=0) <= TAP_MAX, "tap outside +-(2^22 - 1)")
    require(loopback.min(initial=0) >= -128 and loopback.max(initial=0) <= 127, "x out of Q0.7")
    require(reference.min(initial=0) >= -128 and reference.max(initial=0) <= 127, "d out of Q0.7")


def adapt(taps, loopback, reference, delay, mant, shift, passes=WINDOW):
    """Passes 0..passes-1 of the lanes in taps (lanes x 4 x 32).

    reference holds one row per lane. The update of the last pass is computed
    but never applied, as in the hardware.
    """
    taps = np.array(taps, dtype=np.int64)
    loopback = np.asarray(loopback, dtype=np.int64)
    reference = np.asarray(reference, dtype=np.int64)
    check_operands(taps, loopback, reference, delay, mant, shift, passes)
    lanes = taps.shape[0]
    first = first_statistics_pass(delay)

    # Regressors, zero before the window
    padded = np.concatenate([np.zeros((INPUTS, DELAYS), np.int64), loopback[:, :passes]], axis=1)
    index = DELAYS + np.arange(passes)[:, None] - np.arange(DELAYS)[None, :]
    regressors = np.ascontiguousarray(padded[:, index].transpose(1, 0, 2))

    acc = np.zeros((lanes, passes), np.int64)
    errors = np.zeros((lanes, passes), np.int64)
    scaled = np.zeros((lanes, passes), np.int64)
    counts = dict(error_high=0, error_low=0, tap_high=0, tap_low=0)
    rounding = 1 << (11 + shift)
    se = np.zeros(lanes, np.int64)

    for n in range(passes):

        # Update with the previous pass's error
        if n - 1 >= first:
            taps += (se[:, None, None] * regressors[n - 1] + 1) >> 1
            counts["tap_high"] += int(np.count_nonzero(taps > TAP_MAX))
            counts["tap_low"] += int(np.count_nonzero(taps < TAP_MIN))
            np.clip(taps, TAP_MIN, TAP_MAX, out=taps)
            require(not np.any(taps == TAP_FORBIDDEN), "tap code -2^22 produced")

        # Filter
        acc[:, n] = (taps * regressors[n]).reshape(lanes, -1).sum(axis=1)

        # Error and scaled error
        if n >= first:
            diff = (reference[:, n - delay] << 20) - acc[:, n]
            raw = (diff + (1 << 16)) >> 17
            counts["error_high"] += int(np.count_nonzero(raw > 2047))
            counts["error_low"] += int(np.count_nonzero(raw < -2048))
            errors[:, n] = np.clip(raw, -2048, 2047)
            se = np.clip((errors[:, n] * mant + rounding) >> (12 + shift), -32768, 32767)
            scaled[:, n] = se

    result = SimpleNamespace()
    result.taps = taps
    result.first = first
    result.acc = acc
    result.errors = errors[:, first:]
    result.scaled = scaled[:, first:]
    # Every addend is non-negative, so the saturating sum equals the clamped total
    squares = (result.errors * result.errors).sum(axis=1)
    result.mse = np.minimum(squares, MSE_MAX)
    result.counts = counts
    return result


def adapt_scalar(taps, loopback, reference, delay, mant, shift, passes):
    """One lane, pass by pass with the scalar rules (slow, for cross-checks)."""
    w = [[int(taps[i][k]) for k in range(DELAYS)] for i in range(INPUTS)]
    first = first_statistics_pass(delay)

    def sample(i, m):
        return int(loopback[i][m]) if m >= 0 else 0

    errors = []
    total = 0
    se = None
    for n in range(passes):
        if n - 1 >= first:
            for i in range(INPUTS):
                for k in range(DELAYS):
                    w[i][k] = tap_add(w[i][k], tap_update(se, sample(i, n - 1 - k)))
        acc = sum(w[i][k] * sample(i, n - k) for i in range(INPUTS) for k in range(DELAYS))
        if n >= first:
            e = error_value(acc, int(reference[n - delay]))
            se = scaled_error(e, mant, shift)
            errors.append(e)
            total = mse_add(total, e)
    return w, errors, total


# ----------------------------------------------------------------------------
# Window of the top
# ----------------------------------------------------------------------------
def run_window(taps, loopback, reference, mu=MU_DEFAULT, delay=DELAY_DEFAULT):
    """Power, step, 2,048 passes of all four lanes and the export."""
    power = window_power(loopback)
    mant, shift = step_size(power, mu)
    adaptation = adapt(taps, loopback, reference, delay, mant, shift, WINDOW)
    window = SimpleNamespace()
    window.power = power
    window.mant = mant
    window.shift = shift
    window.step = step_register(mant, shift)
    window.taps = adaptation.taps
    window.mse = [int(value) for value in adaptation.mse]
    window.exported = export_taps(adaptation.taps)
    window.transfers = export_transfers(window.exported)
    window.adaptation = adaptation
    return window


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------
def selftest():
    failures = []

    def check(name, got, expected):
        if got == expected:
            return
        failures.append(name)
        if isinstance(got, list) and isinstance(expected, list) and len(got) == len(expected):
            index = next(i for i, (a, b) in enumerate(zip(got, expected)) if a != b)
            got, expected = f"[{index}] {got[index]!r}", f"[{index}] {expected[index]!r}"
        print(f"FAIL {name}: got {got}, expected {expected}")

    # Error rounding and saturation
    check("error zero", error_value(0, 0), 0)
    check("error one sample LSB", error_value(0, 1), 8)
    check("error half up", error_value(-(1 << 16), 0), 1)
    check("error below half", error_value(-(1 << 16) + 1, 0), 0)
    check("error minus half", error_value(1 << 16, 0), 0)
    check("error below minus half", error_value((1 << 16) + 1, 0), -1)
    check("error inside range", error_value(-(1 << 27) - (1 << 16), 127), 2041)
    check("error positive saturation", error_value(-(1 << 28), 127), 2047)
    check("error negative edge", error_value(1 << 27, -128), -2048)
    check("error negative saturation", error_value((1 << 27) + (1 << 17), -128), -2048)

    # Scaled error
    check("scaled exact", scaled_error(1, 0x8000, 0), 8)
    check("scaled negative exact", scaled_error(-1, 0x8000, 0), -8)
    check("scaled half up", scaled_error(1, 0x0800, 0), 1)
    check("scaled minus half", scaled_error(-1, 0x0800, 0), 0)
    check("scaled shift", scaled_error(1, 0x8000, 2), 2)
    check("scaled largest positive", scaled_error(2047, 0xFFFF, 0), 32752)
    check("scaled largest negative", scaled_error(-2048, 0xFFFF, 0), -32767)
    check("scaled shift 31", scaled_error(2047, 0xFFFF, 31), 0)
    check("scaled saturation rule", saturate(40000, 16), 32767)
    reach = max(abs(((e * 0xFFFF) + (1 << 11)) >> 12) for e in range(-2048, 2048))
    check("scaled error never saturates", reach <= 32767, True)

    # Tap update and tap add
    check("update half up", tap_update(1, 1), 1)
    check("update minus half", tap_update(-1, 1), 0)
    check("update minus one and a half", tap_update(3, -1), -1)
    check("update largest", tap_update(-32767, -128), 2097088)
    check("tap add positive clamp", tap_add(TAP_MAX, 1), TAP_MAX)
    check("tap add negative clamp", tap_add(TAP_MIN, -1), TAP_MIN)
    check("tap add negative clamp far", tap_add(TAP_MIN + 3, -2097088), -0x3FFFFF)
    check("tap add inside", tap_add(TAP_MAX - 5, 3), TAP_MAX - 2)
    extremes = [tap * sample for tap in (TAP_MIN, TAP_MAX) for sample in (-128, 127)]
    check("products fit Q2.27", max(extremes) < (1 << 29) and min(extremes) >= -(1 << 29), True)
    check("code -2^22 would wrap Q2.27", TAP_FORBIDDEN * -128 >= (1 << 29), True)

    # Export rounding, including the R3 values
    check("export 0x3FFFFF", export_tap(0x3FFFFF) & 0xFFFF, 0x7FFF)
    check("export 0x3FFFC0", export_tap(0x3FFFC0) & 0xFFFF, 0x7FFF)
    check("export 0x3FFFBF", export_tap(0x3FFFBF) & 0xFFFF, 0x7FFF)
    check("export 0x3FFF3E", export_tap(0x3FFF3E) & 0xFFFF, 0x7FFE)
    check("export 63", export_tap(63), 0)
    check("export 64", export_tap(64), 1)
    check("export -64", export_tap(-64), 0)
    check("export -65", export_tap(-65), -1)
    check("export most negative", export_tap(TAP_MIN), -32768)
    check("export array", export_taps(np.array([0x3FFFFF, 0x3FFFC0, TAP_MIN])).tolist(),
          [32767, 32767, -32768])

    # Tap register
    check("register write 0x400000", tap_register_write(0x400000), TAP_MIN)
    check("register write 0x3FFFFF", tap_register_write(0x3FFFFF), TAP_MAX)
    check("register write all ones", tap_register_write(0xFFFFFFFF), -1)
    check("register write upper bits", tap_register_write(0x00800001), 1)
    check("register read negative", tap_register_read(TAP_MIN), 0xFFC00001)

    # Step size
    check("step zero power", step_size(0, MU_DEFAULT), (0xFFFF, 0))
    check("step q0 at 2^16", step_size(262144, MU_DEFAULT), (0xFFFF, 0))
    check("step q0 below 2^16", step_size(262145, MU_DEFAULT), (65535, 0))
    check("step q0 at 2^15", step_size(524288, MU_DEFAULT), (32768, 0))
    check("step q0 below 2^15", step_size(524289, MU_DEFAULT), (65535, 1))
    check("step full-scale window", step_size(1 << 27, MU_DEFAULT), (32768, 8))
    check("step MU one", step_size(1 << 27, 1), (32768, 22))
    check("step MU zero", step_size(1, 0), (0, 31))
    check("step register", step_register(32768, 8), 0x88000)

    # MSE saturation
    check("mse add", mse_add(10, -3), 19)
    check("mse saturation", mse_add(MSE_MAX - 10, 4), MSE_MAX)
    check("mse largest square", mse_add(0, -2048), 1 << 22)

    # Bus maps and capture
    check("lpb bit of sample 1 lane 0", sample_bit(1, 0, 0), 32)
    check("lpb top bit", sample_bit(7, 3, 7), 255)
    check("tex bit of input 1 lane 2", export_bit(1, 2, 3), 99)
    check("tex top bit", export_bit(3, 3, 15), 255)
    generator = np.random.default_rng(1)
    window = generator.integers(-128, 128, size=(LANES, WINDOW))
    transfers = pack_transfers(window)
    check("capture round trip", bool(np.array_equal(capture(transfers), window)), True)
    check("capture transfer 5 sample 3 lane 2", (transfers[5] >> 112) & 0xFF, int(window[2, 43]) & 0xFF)
    check("memory word 7 byte 6", (memory_words(window[1])[7] >> 48) & 0xFF, int(window[1, 62]) & 0xFF)
    exported = generator.integers(-32768, 32768, size=(LANES, INPUTS, DELAYS))
    words = export_transfers(exported)
    check("tex field input 2 lane 1 transfer 9", signed(words[9] >> 144, 16), int(exported[1, 2, 9]))
    check("tex field input 3 lane 3 transfer 31", signed(words[31] >> 240, 16), int(exported[3, 3, 31]))

    # Vector model against the scalar rules
    for delay, mant, shift, tap_range, level, seed in ((16, 0x9000, 3, 1 << 18, 40, 2),
                                                       (0, 0xFFFF, 0, TAP_MAX, 128, 3),
                                                       (40, 0xC0DF, 1, TAP_MAX, 128, 4)):
        generator = np.random.default_rng(seed)
        passes = 64 + delay
        taps = generator.integers(-tap_range, tap_range + 1, size=(1, INPUTS, DELAYS))
        loopback = np.clip(generator.integers(-level, level, size=(INPUTS, passes)), -128, 127)
        reference = generator.integers(-128, 128, size=(1, passes))
        vector = adapt(taps, loopback, reference, delay, mant, shift, passes)
        w, errors, total = adapt_scalar(taps[0], loopback, reference[0], delay, mant, shift, passes)
        check(f"vector taps D={delay}", vector.taps[0].tolist(), w)
        check(f"vector errors D={delay}", vector.errors[0].tolist(), errors)
        check(f"vector mse D={delay}", int(vector.mse[0]), total)

    # Last update never applied
    taps = np.zeros((1, INPUTS, DELAYS), np.int64)
    loopback = np.full((INPUTS, 33), 64)
    reference = np.full((1, 33), 100)
    one = adapt(taps, loopback, reference, 0, 0xFFFF, 0, 32)
    check("last update not applied", int(np.abs(one.taps).sum()), 0)
    check("first statistics pass", one.errors.shape[1], 1)
    two = adapt(taps, loopback, reference, 0, 0xFFFF, 0, 33)
    check("second pass applies the update", bool(np.abs(two.taps).sum() > 0), True)

    # Speed of one window
    generator = np.random.default_rng(5)
    loopback = np.clip(np.rint(generator.normal(0, 30, size=(LANES, WINDOW))), -128, 127).astype(np.int64)
    reference = np.clip(np.rint(generator.normal(0, 25, size=(LANES, WINDOW))), -128, 127).astype(np.int64)
    start = time.perf_counter()
    run_window(np.zeros((LANES, INPUTS, DELAYS), np.int64), loopback, reference)
    seconds = time.perf_counter() - start
    print(f"one window of {WINDOW} passes, four lanes: {seconds:.2f} s")
    check("window time under 5 s", seconds < 5.0, True)

    print("SELFTEST FAIL" if failures else "SELFTEST PASS")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Bit-exact identifier model")
    parser.add_argument("--selftest", action="store_true", help="check every rounding and saturation rule")
    arguments = parser.parse_args()
    if arguments.selftest:
        return selftest()
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
