"""Port directions from the cell model reader"""

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
import cell_models  # noqa: E402

CASE = ROOT / "tests" / "cases" / "ports_ansi.v"

EXPECTED = {
    "gate_ansi": ({"ENA", "SE", "CLK"}, {"GCLK"}),
    "memory_ansi": ({"addr_in", "we_in", "clk", "wd_in", "pad"}, {"rd_out"}),
    "counter_ansi": ({"clk", "limit"}, {"count", "done"}),
    "INVx1_test": ({"A"}, {"Y"}),
    "SDFHx1_test": ({"D", "SE", "SI", "CLK"}, {"QN"}),
}


def test_every_module_is_read():
    ports = cell_models.module_ports([CASE])
    assert sorted(ports) == sorted(EXPECTED)


def test_ansi_port_lists():
    ports = cell_models.module_ports([CASE])
    for name in ("gate_ansi", "memory_ansi", "counter_ansi"):
        assert ports[name] == EXPECTED[name], name
        print(f"cell-models: {name}: inputs {sorted(ports[name][0])}, outputs {sorted(ports[name][1])}")


def test_body_declarations():
    ports = cell_models.module_ports([CASE])
    for name in ("INVx1_test", "SDFHx1_test"):
        assert ports[name] == EXPECTED[name], name


def test_clock_gate_model():
    gate = ROOT / "tb" / "macros" / "ICGx1_ASAP7_75t_L.v"
    ports = cell_models.module_ports([gate])
    assert ports == {"ICGx1_ASAP7_75t_L": ({"ENA", "SE", "CLK"}, {"GCLK"})}
