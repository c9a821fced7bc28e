import math
import subprocess
import sys
import pathlib

import numpy as np
import pytest

from wdn import lifting, registers
from wdn.formats import Real
from wdn.registers import NOISE_VAR_RESET, PARENT_SCALE_RESET, REGISTERS

MODEL = pathlib.Path(__file__).resolve().parent.parent


def subband_variances(z, arithmetic):
    decomposition = lifting.decompose(z, arithmetic)
    return [decomposition.raw(i // 3 + 1, lifting.ORIENTATIONS[i % 3])[4:-4, 4:-4].var()
            for i in range(9)]


def test_noise_variance_defaults_against_monte_carlo():
    # level-3 bands hold few and correlated samples, so they get a wider tolerance
    rng = np.random.default_rng(11)
    z = 4 * rng.standard_normal((2048, 1024))
    measured = subband_variances(z, Real)
    for index, variance in enumerate(measured):
        tolerance = 0.08 if index >= 6 else 0.03
        assert variance * 16 == pytest.approx(NOISE_VAR_RESET[index], rel=tolerance)


def test_integer_transform_adds_rounding_noise():
    # the floor shifts add noise that the filter norms leave out, most at level 3
    rng = np.random.default_rng(12)
    z = np.round(2048 + 4 * rng.standard_normal((2048, 1024))).astype(np.int64)
    measured = subband_variances(z, lifting.Exact)
    ratios = [variance * 16 / NOISE_VAR_RESET[index] for index, variance in enumerate(measured)]
    assert all(0.97 < ratio < 1.25 for ratio in ratios)
    assert max(ratios[6:]) > max(ratios[:3])


def test_default_values():
    assert NOISE_VAR_RESET[2] == round(2.25 * 256)
    assert NOISE_VAR_RESET[0] == NOISE_VAR_RESET[1]
    assert registers.variance_gain(3) == pytest.approx(0.5806, abs=1e-4)
    assert registers.variance_gain(6) == pytest.approx(0.2107, abs=1e-4)
    for index in range(6):
        ratio = NOISE_VAR_RESET[index] / NOISE_VAR_RESET[index + 3]
        assert PARENT_SCALE_RESET[index] == round(math.sqrt(ratio) * 16384)
        assert PARENT_SCALE_RESET[index] < 1 << 16


def test_filter_gains():
    # sum of squared responses to an impulse at every phase equals the filter energy
    for level in (1, 2, 3):
        lowpass, highpass = registers.equivalent_filters(level)
        assert lowpass.sum() == pytest.approx(1.0)
        assert highpass.sum() == pytest.approx(0.0)
        phases = 1 << level
        low_energy = high_energy = 0.0
        for phase in range(phases):
            x = np.zeros(256)
            x[128 + phase] = 1.0
            for _ in range(level):
                x, d = lifting.forward_1d(x, Real)
            low_energy += np.sum(x ** 2)
            high_energy += np.sum(d ** 2)
        assert low_energy == pytest.approx(np.sum(lowpass ** 2))
        assert high_energy == pytest.approx(np.sum(highpass ** 2))


def test_register_table():
    addresses = [row.address for row in REGISTERS]
    assert len(addresses) == len(set(addresses))
    assert registers.BY_NAME["ID"].reset == 0x5744_0100
    assert registers.BY_NAME["NOISE_VAR_8"].address == 0x090
    assert registers.BY_NAME["PARENT_SCALE_5"].address == 0x099
    assert registers.BY_NAME["STAB_A_1"].address == 0x020
    assert registers.BY_ADDRESS[0x0C0].name == "FRAME_WIDTH_COMMITTED"
    assert registers.BY_ADDRESS[0x060].name == "STAB_A_1_COMMITTED"
    for row in REGISTERS:
        assert 0 <= row.reset < 1 << row.bits


def test_generated_package_is_current():
    result = subprocess.run([sys.executable, str(MODEL / "gen_defaults.py"), "--check"],
                            capture_output=True, text=True)
    assert result.returncode == 0, result.stderr
