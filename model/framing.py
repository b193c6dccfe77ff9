"""Framing of the sample stream into bursts, with the DROPPED and ERRORS counts."""

from dataclasses import dataclass, field

MAX_SAMPLES = 1024


@dataclass
class Burst:
    """A burst as it leaves the framing: its samples, N and error flag."""

    first_line: int
    last_line: int
    samples: list = field(default_factory=list)
    missing_end: bool = False
    too_long: bool = False

    @property
    def n(self):
        return (len(self.samples) + 1) // 2

    @property
    def error(self):
        return int(self.missing_end or self.too_long or len(self.samples) % 2 == 1)


@dataclass
class Framing:
    """Bursts that ended, the burst still open at the end of the stream, and the counts."""

    bursts: list
    open_burst: Burst
    dropped: int
    dropped_lines: list

    @property
    def errors(self):
        return sum(burst.error for burst in self.bursts)


def frame(lines):
    """Split transfers (i, q, sob, eob) into bursts by the framing rules."""
    bursts = []
    dropped_lines = []
    current = None

    for index, (i, q, sob, eob) in enumerate(lines):
        if sob:
            if current is not None:
                current.missing_end = True
                bursts.append(current)
            current = Burst(index, index, [(i, q)])
        elif current is not None:
            current.samples.append((i, q))
            current.last_line = index
        else:
            dropped_lines.append(index)
            continue

        if eob:
            bursts.append(current)
            current = None
        elif len(current.samples) == MAX_SAMPLES:
            # The samples up to the next eob find no open burst, so they are dropped
            current.too_long = True
            bursts.append(current)
            current = None

    return Framing(bursts, current, len(dropped_lines), dropped_lines)
