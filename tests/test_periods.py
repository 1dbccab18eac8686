# Clock periods of the functional constraints

import json
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
DESIGN = ROOT / "design.json"
FUNCTIONAL_SDC = ROOT / "constraints" / "func.sdc"
CREATE_CLOCK = re.compile(r"^\s*create_clock\b(.*)$", re.M)


def described_periods():
    """Period of each clock of the design description, in ps."""
    clocks = json.loads(DESIGN.read_text())["clocks"]
    return {clock["port"]: round(clock["period_ns"] * 1000, 3) for clock in clocks}


def constrained_periods(path):
    """Period of each clock that an SDC creates, by its port, in ps."""
    periods = {}
    for arguments in CREATE_CLOCK.findall(path.read_text()):
        period = re.search(r"-period\s+([0-9.]+)", arguments)
        port = re.search(r"get_ports\s+\{?\s*(\w+)", arguments)
        assert period and port, f"{path.name}: cannot read create_clock{arguments}"
        periods[port.group(1)] = float(period.group(1))
    return periods


def test_description_names_functional_sdc():
    sdcs = json.loads(DESIGN.read_text())["flow"]["sdc"]
    assert "constraints/func.sdc" in sdcs


@pytest.mark.parametrize("port", sorted(described_periods()))
def test_functional_period_matches_description(port):
    described = described_periods()[port]
    constrained = constrained_periods(FUNCTIONAL_SDC)
    print(f"{port}: design.json {described:g} ps, func.sdc {constrained.get(port, 'none')} ps")
    assert port in constrained, f"func.sdc creates no clock on {port}"
    assert constrained[port] == pytest.approx(described, abs=1e-6), \
        f"{port}: func.sdc gives {constrained[port]:g} ps, design.json {described:g} ps"


def test_functional_sdc_has_no_other_clock():
    assert set(constrained_periods(FUNCTIONAL_SDC)) == set(described_periods())
