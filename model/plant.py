from dataclasses import dataclass, field

from dpd_model import join_word, round_half_away, sat, stream_samples


@dataclass
class Plant:
    """DACs, analog crossover and loopback ADC of one channel.

    leak_lo maps a lag j to the gain of y_hi[m + j] that reaches the output
    through the low-band path, and leak_hi the same for y_lo. The trainer's
    coefficients converge to the negated leak.
    """
    leak_lo: dict = field(default_factory=dict)
    leak_hi: dict = field(default_factory=dict)
    gain_lo: float = 1.0
    gain_hi: float = 1.0
    delay: int = 0

    def crossover(self, y_lo, y_hi):
        out = []
        count = len(y_lo)
        for m in range(count):
            a = self.gain_lo * y_lo[m] + self.gain_hi * y_hi[m]
            for lag, gain in self.leak_lo.items():
                if 0 <= m + lag < count:
                    a += gain * y_hi[m + lag]
            for lag, gain in self.leak_hi.items():
                if 0 <= m + lag < count:
                    a += gain * y_lo[m + lag]
            out.append(a)
        return out

    def adc_samples(self, y_lo, y_hi):
        analog = self.crossover(y_lo, y_hi)
        delayed = [0.0] * self.delay + analog[:len(analog) - self.delay]
        return [sat(round_half_away(a), 12) for a in delayed]

    def adc_words(self, east_lo, east_hi):
        """ADC stream of (present, data) words from the east words of both bands."""
        samples = self.adc_samples(stream_samples(east_lo), stream_samples(east_hi))
        return [(1, join_word(samples[2 * n], samples[2 * n + 1])) for n in range(len(samples) // 2)]
