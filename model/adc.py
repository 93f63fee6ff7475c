"""Behavioural pipelined ADC: three 2.5-bit stages with interstage gain errors and a 7-bit back end."""

import math

from adccal_model import NOMINAL_GAINS, pack


class PipelinedAdc:
    """Input full scale is -1 to +1. Stage k amplifies its residue by 4 * (1 + errors[k-1])."""

    def __init__(self, errors=(0.0, 0.0, 0.0), offsets=(0.0, 0.0, 0.0)):
        self.errors = tuple(errors)
        self.offsets = tuple(offsets)

    def convert(self, vin):
        codes = []
        residue = vin
        for error, offset in zip(self.errors, self.offsets):
            # comparators at +-1/8, +-3/8 and +-5/8, shifted by the stage's offset
            d = min(max(math.floor(4 * (residue - offset) + 0.5), -3), 3)
            codes.append(d + 3)
            residue = (1 + error) * (4 * residue - d)
        backend = min(max(math.floor(64 * residue + 64.5), 0), 127)
        return pack(codes, backend)

    def true_gains(self):
        """Gain words that make the corrected output linear in vin, before rounding."""
        e1, e2, e3 = self.errors
        return (NOMINAL_GAINS[0] * (1 + e1) * (1 + e2) * (1 + e3),
                NOMINAL_GAINS[1] * (1 + e2) * (1 + e3),
                NOMINAL_GAINS[2] * (1 + e3))

    def scale(self):
        """Corrected output LSBs per unit of vin with the true gains."""
        e1, e2, e3 = self.errors
        return 8192 * (1 + e1) * (1 + e2) * (1 + e3)


def uniform_inputs(count, amplitude=0.9, start=0.0):
    """Low-discrepancy inputs spread evenly over +-amplitude, so residue histograms fill flat."""
    golden = (math.sqrt(5) - 1) / 2
    return [amplitude * (2 * ((start + n * golden) % 1.0) - 1) for n in range(count)]


def tone_inputs(count, amplitude=0.9, cycles=37.0, length=2048, phase=0.0):
    """A sine with a whole number of cycles in length samples."""
    return [amplitude * math.sin(2 * math.pi * cycles * n / length + phase) for n in range(count)]


def pairs_of(samples):
    return [(samples[2 * i], samples[2 * i + 1]) for i in range(len(samples) // 2)]
