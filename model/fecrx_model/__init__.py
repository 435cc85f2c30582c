"""Bit-exact reference model of the Qujing-FECRX GFEC and EFEC decoders."""

from . import bch, errors, frame, gf, rs
from .errors import SCENARIOS, Scenario, flip_bit, inject, scenario
from .frame import decode, decode_efec, decode_gfec, encode, encode_efec, encode_gfec

__all__ = [
    "SCENARIOS",
    "Scenario",
    "bch",
    "decode",
    "decode_efec",
    "decode_gfec",
    "encode",
    "encode_efec",
    "encode_gfec",
    "errors",
    "flip_bit",
    "frame",
    "gf",
    "inject",
    "rs",
    "scenario",
]
