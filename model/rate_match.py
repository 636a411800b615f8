import numpy as np

from nr_params import ModelError


def select_bits(d, filler, N_cb, k0, E):
    """Bit selection of TS 38.212 section 5.4.2.1 over the first N_cb bits of d."""
    order = (k0 + np.arange(N_cb)) % N_cb
    order = order[~filler[order]]
    if order.size == 0:
        raise ModelError("the circular buffer holds only fillers")
    return d[order[np.arange(E) % order.size]]


def interleave(e, Qm):
    """Bit interleaving of section 5.4.2.2: f[i + j*Qm] = e[i*E/Qm + j]."""
    if e.size % Qm:
        raise ModelError(f"E = {e.size} is not a multiple of Qm = {Qm}")
    return e.reshape(Qm, -1).T.reshape(-1)


def rate_match(d, filler, N_cb, k0, E, Qm):
    return interleave(select_bits(d, filler, N_cb, k0, E), Qm)
