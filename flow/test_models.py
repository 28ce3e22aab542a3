"""Self-tests of the timing-model writer and the model check on small made-up
tables (no database is read): make test-flow, part of make ci."""

import os
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import check_models  # noqa: E402
import models  # noqa: E402

HEADER = "# kind\tport\tedge\tside\tpoint\tvalue\tslew\tcap\tpath\tclock\n"
INVBUF_SS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                         "platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz")


def test_table_keeps_the_sdc_point_and_covers_every_measured_point():
    # a concave figure: linear reading between the points is optimistic
    figure = lambda x: 100 - 0.002 * (x - 50) ** 2
    axis = [10.0, 30.0, 70.0, 90.0]
    measured = {x: figure(x) for x in [10, 20, 30, 40, 60, 70, 80, 90]}
    index, values, moves, sdc_move = models.build_table(axis, 50.0, figure(50), measured, 1, "test")
    assert sdc_move == pytest.approx(0.0)
    for x, y in list(measured.items()) + [(50.0, figure(50))]:
        assert models.interpolate(index, values, x) >= y - 1e-9
    assert moves


def test_table_moves_down_for_an_early_figure():
    figure = lambda x: 10 + 0.002 * (x - 50) ** 2
    measured = {x: figure(x) for x in [10, 20, 30, 40, 60, 70, 80, 90]}
    index, values, moves, sdc_move = models.build_table([10.0, 30.0, 70.0, 90.0], 50.0, figure(50), measured, -1, "test")
    for x, y in measured.items():
        assert models.interpolate(index, values, x) <= y + 1e-9


def test_bilinear_reading_matches_one_axis_reading():
    xs, ys = [0.0, 10.0], [0.0, 20.0]
    values = [[1.0, 3.0], [5.0, 7.0]]
    assert models.interpolate2(xs, ys, values, 5.0, 10.0) == pytest.approx(4.0)
    # past the edge the last segment goes on
    assert models.interpolate2(xs, ys, values, 20.0, 0.0) == pytest.approx(9.0)


@pytest.mark.skipif(not os.path.exists(INVBUF_SS), reason="the kit's Liberty is not installed")
def test_driver_slew_reads_the_kit_table_as_the_timer_does():
    driver = models.Driver(INVBUF_SS, ["BUFx4_ASAP7_75t_R"])
    # the slew that OpenSTA gave at a pin of 0.6731 fF driven by BUFx4 at SS
    assert driver.slew("BUFx4_ASAP7_75t_R", "rise", 0.6731) == pytest.approx(13.561, abs=0.001)
    assert driver.slew("BUFx4_ASAP7_75t_R", "fall", 0.6731) == pytest.approx(15.111, abs=0.001)


def write(path, rows):
    with open(path, "w") as handle:
        handle.write(HEADER)
        for row in rows:
            handle.write("\t".join(str(v) for v in row) + "\n")


FLAT = [
    ("input", "s_main_tuser", "rise", "setup", "sdc", -109.084, 13.5, 0.673, "-", "core_clk"),
    ("input", "s_main_tuser", "rise", "hold", "sdc", 209.401, 13.0, 0.533, "-", "core_clk"),
    ("output", "m_coef_valid", "rise", "late", "sdc", 613.518, 27.3, "-", "-", "core_clk"),
    ("output", "m_coef_valid", "rise", "early", "sdc", 526.012, 27.1, "-", "-", "core_clk"),
    ("clock", "core_clk", "rise", "early", "sdc", 265.157, "-", 13.8, "-", "core_clk"),
]


def run_compare(tmp_path, model_rows, flat_rows=FLAT, sweep_rows=None):
    flat = tmp_path / "flat.tsv"
    model = tmp_path / "model.tsv"
    write(flat, flat_rows)
    write(model, model_rows)
    sweep = None
    if sweep_rows is not None:
        sweep = tmp_path / "sweep.tsv"
        write(sweep, flat_rows + sweep_rows)
    return check_models.compare(str(flat), str(model), "SS", str(tmp_path / "report.txt"),
                                str(sweep) if sweep else None)


def shifted(rows, port, side, amount, point="sdc"):
    return [r[:5] + (round(r[5] + amount, 3),) + r[6:] if r[1] == port and r[3] == side and r[4] == point else r
            for r in rows]


def test_compare_passes_an_exact_model(tmp_path):
    assert run_compare(tmp_path, FLAT) == 0


def test_compare_fails_an_optimistic_setup(tmp_path):
    assert run_compare(tmp_path, shifted(FLAT, "s_main_tuser", "setup", -0.6)) == 1


def test_compare_fails_a_too_pessimistic_setup(tmp_path):
    assert run_compare(tmp_path, shifted(FLAT, "s_main_tuser", "setup", +3.1)) == 1


def test_compare_takes_the_early_clock_to_output_the_other_way(tmp_path):
    assert run_compare(tmp_path, shifted(FLAT, "m_coef_valid", "early", -2.0)) == 0
    assert run_compare(tmp_path, shifted(FLAT, "m_coef_valid", "early", +0.6)) == 1


def test_compare_fails_a_missing_arc(tmp_path):
    assert run_compare(tmp_path, FLAT[:-1]) == 1


def test_compare_fails_a_wrong_clock(tmp_path):
    rows = [r[:9] + ("ring_clk",) if r[1] == "s_main_tuser" and r[3] == "hold" else r for r in FLAT]
    assert run_compare(tmp_path, rows) == 1


def test_compare_at_other_points(tmp_path):
    other = [("input", "s_main_tuser", "rise", "setup", "BUFx4_ASAP7_75t_R:20", -100.0, 80.0, 0.673, "-", "core_clk")]
    # pessimism away from the SDC's point is allowed, optimism is not
    assert run_compare(tmp_path, FLAT + shifted(other, "s_main_tuser", "setup", 5.0, other[0][4]), sweep_rows=other) == 0
    assert run_compare(tmp_path, FLAT + shifted(other, "s_main_tuser", "setup", -0.6, other[0][4]), sweep_rows=other) == 1
    # a point that the model was not read back at fails
    assert run_compare(tmp_path, FLAT, sweep_rows=other) == 1


def test_wrapper_lists_every_signal_pin(tmp_path):
    lib = tmp_path / "block.lib"
    lib.write_text('''library (x) {
  cell ("blk") {
    pg_pin ("VDD") { voltage_name : VDD; pg_type : primary_power; }
    pin ("clk") { direction : input; clock : true; }
    bus ("d") {
      bus_type : d;
      direction : input;
      pin ("d[1]") { direction : input; }
      pin ("d[0]") { direction : input; }
    }
    pin ("q") { direction : output; }
  }
}
''')
    out = tmp_path / "wrapper.v"
    check_models.wrapper(str(lib), str(out))
    text = out.read_text()
    assert "module blk_wrapper" in text
    assert "input [1:0] d;" in text
    assert "output q;" in text
    assert "VDD" not in text


def test_wrapper_fails_a_broken_bus(tmp_path):
    lib = tmp_path / "block.lib"
    lib.write_text('cell ("blk") {\n pin ("d[1]") { direction : input; }\n}\n')
    result = subprocess.run([sys.executable, os.path.join(HERE, "check_models.py"), "wrapper", str(lib),
                             str(tmp_path / "w.v")], capture_output=True, text=True)
    assert result.returncode == 1
    assert "MODEL CHECK FAIL" in result.stdout
