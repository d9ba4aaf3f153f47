"""Affine global-motion predictor and search window placement."""

from model.search import clamp, window_origin

PREDICTOR_MIN = -(1 << 13)
PREDICTOR_MAX = (1 << 13) - 1
FRACTION_BITS = 16


def to_signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


def saturate14(value):
    return clamp(value, PREDICTOR_MIN, PREDICTOR_MAX)


def block_centre(block_x, block_y):
    return 16 * block_x + 8, 16 * block_y + 8


def predict(affine, block_x, block_y):
    """Predictor of one block from the six register values of a reference."""
    a0, a1, a2, a3, a4, a5 = (to_signed32(a) for a in affine)
    cx, cy = block_centre(block_x, block_y)
    half = 1 << (FRACTION_BITS - 1)
    px = saturate14((a0 + a1 * cx + a2 * cy + half) >> FRACTION_BITS)
    py = saturate14((a3 + a4 * cx + a5 * cy + half) >> FRACTION_BITS)
    return px, py


def block_window(affine, block_x, block_y, width_blocks, height_blocks):
    """Predictor and clipped window origin, as (px, py, wx, wy)."""
    px, py = predict(affine, block_x, block_y)
    wx, wy = window_origin(block_x, block_y, px, py, width_blocks, height_blocks)
    return px, py, wx, wy


def fixed(value):
    """Register value of a real number with 16 fractional bits."""
    return round(value * (1 << FRACTION_BITS)) & 0xFFFFFFFF


def affine_motion(tx, ty, zoom=1.0, rotation=0.0):
    """Parameters of a pan (tx, ty) with a zoom and a small rotation.

    The predictor is the displacement, so the identity part of the
    transform is left out of A1 and A5.
    """
    return (
        fixed(tx),
        fixed(zoom - 1.0),
        fixed(-rotation),
        fixed(ty),
        fixed(rotation),
        fixed(zoom - 1.0),
    )
