#!/usr/bin/env python3
# ============================================================================
# closed_loop.py : predistorter, driver and identifier in one loop
# ============================================================================
import argparse
import sys
from types import SimpleNamespace

import numpy as np

import dpd_model as model

HISTORY      = 64
EXPORT_ONE   = 1 << 13
SAMPLE_SCALE = 1 << 7


# ----------------------------------------------------------------------------
# Signals
# ----------------------------------------------------------------------------
def wanted_signal(generator, length, level):
    """Four lanes of PAM4 with a mild low-pass, scaled to an RMS of level."""
    symbols = generator.choice([-3.0, -1.0, 1.0, 3.0], size=(model.LANES, length + 4))
    shaping = np.array([-0.05, 0.2, 1.0, 0.2, -0.05])
    shaped = np.stack([np.convolve(row, shaping, mode="valid") for row in symbols])
    return shaped * (level / shaped.std())


def quantize(values):
    """Q0.7 with rounding and saturation, as the converters and the capture."""
    codes = np.rint(values * SAMPLE_SCALE)
    clipped = int(np.count_nonzero((codes > 127) | (codes < -128)))
    return np.clip(codes, -128, 127).astype(np.int64), clipped


# ----------------------------------------------------------------------------
# Driver
# ----------------------------------------------------------------------------
class Driver:
    """Gain, IQ skew per polarization, cross-polarization and two-tap dispersion."""

    def __init__(self, gain=1.2, skew_degrees=5.0, quadrature_gain=1.05, crosstalk=0.04,
                 dispersion=((1.0, 0.20), (1.0, -0.15), (0.12, 1.0), (-0.18, 1.0)),
                 noise=0.0005, seed=11):
        phase = np.radians(skew_degrees)
        skew = np.array([[1.0, 0.0],
                         [quadrature_gain * np.sin(phase), quadrature_gain * np.cos(phase)]])
        mixing = np.zeros((4, 4))
        mixing[0:2, 0:2] = skew
        mixing[2:4, 2:4] = skew
        polarization = np.eye(4) + crosstalk * np.roll(np.eye(4), 2, axis=1)
        self.mixing = gain * polarization @ mixing
        self.dispersion = np.array(dispersion)
        self.noise = noise
        self.generator = np.random.default_rng(seed)

    def __call__(self, codes):
        mixed = self.mixing @ (codes / SAMPLE_SCALE)
        delayed = np.concatenate([np.zeros((4, 1)), mixed[:, :-1]], axis=1)
        output = self.dispersion[:, :1] * mixed + self.dispersion[:, 1:] * delayed
        return output + self.generator.normal(0.0, self.noise, size=output.shape)


# ----------------------------------------------------------------------------
# Predistorter
# ----------------------------------------------------------------------------
def identity_taps(delay):
    exported = np.zeros((model.LANES, model.INPUTS, model.DELAYS), np.int64)
    for lane in range(model.LANES):
        exported[lane, lane, delay] = EXPORT_ONE
    return exported


def predistort(exported, signal):
    """Widely-linear 4x4 butterfly FIR with the exported Q2.13 taps."""
    length = signal.shape[1]
    output = np.zeros((model.LANES, length))
    for k in range(model.DELAYS):
        shifted = np.zeros_like(signal)
        shifted[:, k:] = signal[:, :length - k]
        output += (exported[:, :, k] / EXPORT_ONE) @ shifted
    return output


def main_tap(exported, lane):
    """Largest tap of a lane on its own input, and its delay."""
    own = exported[lane, lane] / EXPORT_ONE
    k = int(np.argmax(np.abs(own)))
    return own[k], k


# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------
def run_segment(generator, driver, exported, level, delay):
    """One window of wanted signal through predistorter and driver."""
    wanted = wanted_signal(generator, model.WINDOW + HISTORY, level)
    reference, reference_clipped = quantize(predistort(exported, wanted))
    output = driver(reference)
    loopback, loopback_clipped = quantize(output)

    segment = SimpleNamespace()
    window = slice(HISTORY, HISTORY + model.WINDOW)
    aligned = wanted[:, HISTORY - delay:HISTORY - delay + model.WINDOW]
    difference = output[:, window] - aligned
    segment.residual_db = 10 * np.log10(np.mean(difference ** 2) / np.mean(aligned ** 2))
    segment.loopback = loopback[:, window]
    segment.reference = reference[:, window]
    segment.clipped = reference_clipped + loopback_clipped
    return segment


def closed_loop(windows=4, mu=model.MU_DEFAULT, delay=model.DELAY_DEFAULT, level=0.25,
                seed=7, driver=None, report=print):
    """Trains over the windows and returns the residual of each, in dB."""
    generator = np.random.default_rng(seed)
    driver = driver or Driver()
    taps = np.zeros((model.LANES, model.INPUTS, model.DELAYS), np.int64)
    exported = identity_taps(delay)
    residuals = []
    windows_out = []

    report(f"MU 0x{mu:04X}, D {delay}, wanted RMS {level}")
    report(f"{'window':<8}{'residual dB':>12}{'POWER':>10}{'m':>8}{'sh':>4}"
           f"{'MSE dB XI':>11}{'XQ':>7}{'YI':>7}{'YQ':>7}   main tap (value@delay) XI XQ YI YQ")
    for index in range(windows):
        segment = run_segment(generator, driver, exported, level, delay)
        result = model.run_window(taps, segment.loopback, segment.reference, mu, delay)
        taps = result.taps
        exported = result.exported
        statistics = model.WINDOW - model.first_statistics_pass(delay)
        lane_db = [10 * np.log10(max(mse, 1) / statistics / (1 << 20)) for mse in result.mse]
        main = [main_tap(exported, lane) for lane in range(model.LANES)]
        report(f"{index:<8}{segment.residual_db:>12.2f}{result.power:>10}{result.mant:>#8x}{result.shift:>4}"
               + f"{lane_db[0]:>11.1f}" + "".join(f"{value:>7.1f}" for value in lane_db[1:]) + "   "
               + " ".join(f"{value:.3f}@{k}" for value, k in main)
               + (f"  clipped {segment.clipped}" if segment.clipped else ""))
        residuals.append(segment.residual_db)
        windows_out.append(result)

    final = run_segment(generator, driver, exported, level, delay)
    report(f"{'after':<8}{final.residual_db:>12.2f}" + (f"  clipped {final.clipped}" if final.clipped else ""))
    residuals.append(final.residual_db)
    return residuals, windows_out


def main():
    parser = argparse.ArgumentParser(description="Closed-loop predistortion with the bit-exact identifier")
    parser.add_argument("--windows", type=int, default=4)
    parser.add_argument("--mu", type=lambda text: int(text, 0), default=model.MU_DEFAULT)
    parser.add_argument("--delay", type=int, default=model.DELAY_DEFAULT)
    parser.add_argument("--level", type=float, default=0.25, help="RMS of the wanted signal")
    parser.add_argument("--seed", type=int, default=7)
    arguments = parser.parse_args()

    residuals, _ = closed_loop(arguments.windows, arguments.mu, arguments.delay,
                               arguments.level, arguments.seed)
    falling = all(later < earlier for earlier, later in zip(residuals, residuals[1:]))
    print("residual falls every window" if falling else "RESIDUAL DOES NOT FALL every window")
    return 0 if falling else 1


if __name__ == "__main__":
    sys.exit(main())
