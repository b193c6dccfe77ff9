"""Burst configuration as held in the registers and on the configuration bus."""

from dataclasses import dataclass


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_bytes(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFF) << (8 * index)
    return word


def unpack_bytes(word, count=4):
    return [signed(word >> (8 * index), 8) for index in range(count)]


@dataclass(frozen=True)
class Config:
    """Active settings of one burst, after the register file's forcing."""

    taps0: tuple = (0,) * 8
    taps1: tuple = (0,) * 8
    shift: int = 8
    iterations: int = 8
    start_parity: int = 0
    f1: int = 31
    f2: int = 64

    @classmethod
    def from_registers(cls, taps0_lo, taps0_hi, taps1_lo, taps1_hi, control, permutation):
        """Settings from the values written to the staging registers."""
        iterations = control & 0xF
        return cls(
            taps0=tuple(unpack_bytes(taps0_lo) + unpack_bytes(taps0_hi)),
            taps1=tuple(unpack_bytes(taps1_lo) + unpack_bytes(taps1_hi)),
            shift=(control >> 8) & 0xF,
            iterations=iterations if iterations else 1,
            start_parity=(control >> 4) & 1,
            f1=(permutation & 0x1FF) | 1,
            f2=(permutation >> 16) & 0x1FE,
        )

    def registers(self):
        """TAPS0_LO, TAPS0_HI, TAPS1_LO, TAPS1_HI, CONTROL and PERMUTATION as read back."""
        control = (self.iterations & 0xF) | (self.start_parity << 4) | ((self.shift & 0xF) << 8)
        permutation = (self.f1 & 0x1FF) | ((self.f2 & 0x1FF) << 16)
        return [
            pack_bytes(self.taps0[:4]),
            pack_bytes(self.taps0[4:]),
            pack_bytes(self.taps1[:4]),
            pack_bytes(self.taps1[4:]),
            control,
            permutation,
        ]

    def bus(self):
        """The 155-bit configuration bus of the lanes."""
        value = pack_bytes(self.taps0) | (pack_bytes(self.taps1) << 64)
        value |= self.shift << 128
        value |= self.f1 << 132
        value |= self.f2 << 141
        value |= self.iterations << 150
        value |= self.start_parity << 154
        return value
