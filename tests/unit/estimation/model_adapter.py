"""The project model's DMRS, channel and covariance functions in the unit bench's word format."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

import iad_model  # noqa: E402


def _symbol_values(grid_words):
    values = []
    for word in grid_words:
        even, odd = iad_model.unpack_beat(word)
        values += [even, odd]
    return values


def _unpack_channel(word):
    return tuple(iad_model.unpack_complex(word >> (32 * i)) for i in range(4))


def dmrs(slot, sym, nid):
    return iad_model.dmrs_values(slot, sym, nid)


def channel_span(grid_words, s, pair_lo, pair_hi, two_layers, interferer):
    values = _symbol_values(grid_words)
    if interferer:
        span = iad_model.estimate_interferer_span(values, s, pair_lo, pair_hi)
    else:
        span = iad_model.estimate_span(values, s, pair_lo, pair_hi, two_layers)
    return {p: sum(iad_model.pack_complex(v) << (32 * i) for i, v in enumerate(h)) for p, h in span.items()}


def covariance_span(grid_words, channel_words, s, rb_lo, rb_hi, two_layers):
    values = _symbol_values(grid_words)
    channel = {p: _unpack_channel(channel_words[p]) for p in range(6 * rb_lo, 6 * rb_hi)}
    span = iad_model.covariance_span(values, s, channel, 6 * rb_lo, 6 * rb_hi, two_layers)
    return {rb: iad_model.pack_cov(cov) for rb, cov in span.items()}


def _pack_channel(span):
    return {p: sum(iad_model.pack_complex(v) << (32 * i) for i, v in enumerate(h)) for p, h in span.items()}


# The model runs the rounds inside its transmission loop; these are the same steps on its own functions
def shared_span(grid_words, s_des, s_int, pair_lo, pair_hi, int_lo, int_hi, two_layers):
    values = _symbol_values(grid_words)
    desired = iad_model.estimate_span(values, s_des, pair_lo, pair_hi, two_layers)
    interferer = {}
    if int_lo == int_hi:
        return _pack_channel(desired), {}
    for _ in range(iad_model.SHARED_PASSES):
        rows = iad_model.cancel_dmrs(values, int_lo, int_hi, desired, s_des, two_layers)
        interferer = iad_model.estimate_interferer_span(rows, s_int, int_lo, int_hi)
        clean = iad_model.cancel_dmrs(values, pair_lo, pair_hi, interferer, s_int, False)
        desired = iad_model.estimate_span(clean, s_des, pair_lo, pair_hi, two_layers)
    return _pack_channel(desired), _pack_channel(interferer)


def shared_covariance_span(grid_words, channel_words, int_words, s, s_int, rb_lo, rb_hi, int_rb_lo, int_rb_hi,
                           two_layers):
    values = _symbol_values(grid_words)
    interferer = {p: _unpack_channel(int_words[p])[:2] for p in range(6 * int_rb_lo, 6 * int_rb_hi)}
    clean = iad_model.cancel_dmrs(values, 6 * rb_lo, 6 * rb_hi, interferer, s_int, False)
    channel = {p: _unpack_channel(channel_words[p]) for p in range(6 * rb_lo, 6 * rb_hi)}
    span = iad_model.covariance_span(clean, s, channel, 6 * rb_lo, 6 * rb_hi, two_layers)
    return {rb: iad_model.pack_cov(cov) for rb, cov in span.items()}
