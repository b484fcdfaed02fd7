import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "scripts"))

import clock_slew  # noqa: E402
import flat_timing  # noqa: E402
import port_skew  # noqa: E402
import scan_flush  # noqa: E402
import slvt_share  # noqa: E402

CASES = ROOT / "tests" / "cases"


# PORT SKEW

def skew_failures(groups, capsys):
    report = flat_timing.Report()
    port_skew.check_corner(report, "SS", groups)
    return report.failures, capsys.readouterr().out


def test_skew_within_limits(capsys):
    groups = port_skew.read_arrivals(CASES / "port_skew_arrivals.tsv")
    failures, out = skew_failures(groups, capsys)
    assert failures == 0, out
    assert "slice mean +16.7 ps" in out


@pytest.mark.parametrize("group, pin, shift, failed", [
    ("u_slice2", "u_slice2/in_q/CLK", 40.0, "skew/SS/slice"),
    ("top", "res_q0/CLK", -45.0, "skew/SS/top"),
])
def test_skew_register_off_its_mean(capsys, group, pin, shift, failed):
    groups = port_skew.read_arrivals(CASES / "port_skew_arrivals.tsv")
    groups[group][pin] += shift
    failures, out = skew_failures(groups, capsys)
    assert failures >= 1
    assert f"FAIL  {failed}:" in out


def test_skew_levels_apart(capsys):
    groups = port_skew.read_arrivals(CASES / "port_skew_arrivals.tsv")
    for instance in flat_timing.INSTANCES:
        for pin in groups[instance]:
            groups[instance][pin] += 30.0
    failures, out = skew_failures(groups, capsys)
    assert "FAIL  skew/SS/means:" in out


def test_skew_missing_slice():
    groups = port_skew.read_arrivals(CASES / "port_skew_arrivals.tsv")
    del groups["u_slice3"]
    with pytest.raises(ValueError):
        port_skew.check_corner(flat_timing.Report(), "SS", groups)


# FLAT BOUNDARY SPLIT

def test_boundary_shares():
    shares, skipped, silent = flat_timing.split_paths(CASES / "flat_boundary", "u_slice0", "input")
    assert skipped == 1
    assert silent == 1
    assert len(shares) == 1
    assert shares[0]["pin"] == "u_slice0/req_data[0]"
    assert shares[0]["top"] == pytest.approx(130.0)
    assert shares[0]["slice"] == pytest.approx(90.0)
    assert shares[0]["slack"] == pytest.approx(713.0)


def test_boundary_report_unreadable(tmp_path):
    (tmp_path / "u_slice0.input.pins").write_text("u_slice0/req_data[0] 1\n")
    (tmp_path / "u_slice0.input.rpt").write_text("Startpoint: req_q\nEndpoint: u_slice0/nhid_q\nPath Group: core_clk\n")
    with pytest.raises(ValueError):
        flat_timing.split_paths(tmp_path, "u_slice0", "input")


def test_boundary_pin_list_must_match(tmp_path):
    for suffix in ("rpt", "pins"):
        text = (CASES / "flat_boundary" / f"u_slice0.input.{suffix}").read_text()
        if suffix == "pins":
            text += "u_slice0/tw_data[6] 1\n"
        (tmp_path / f"u_slice0.input.{suffix}").write_text(text)
    with pytest.raises(ValueError):
        flat_timing.split_paths(tmp_path, "u_slice0", "input")


# SCAN CHAIN TRACE

def test_scan_trace():
    modules = scan_flush.read_netlist(CASES / "scan_chain.v")
    graph = scan_flush.Graph(modules["eor_slice"])
    first = scan_flush.trace_chain(graph, 0)
    second = scan_flush.trace_chain(graph, 1)
    assert first["length"] == 2
    assert first["parity"] == 1
    assert first["segments"] == [("flops", ["first[0]$_DFF_P_", "second$_DFF_P_"])]
    assert second["length"] == 1
    assert second["parity"] == 1


def test_scan_trace_broken(tmp_path):
    broken = tmp_path / "broken.v"
    broken.write_text((CASES / "scan_chain.v").read_text().replace(".SI(net3)", ".SI(1'b0)"))
    graph = scan_flush.Graph(scan_flush.read_netlist(broken)["eor_slice"])
    with pytest.raises(scan_flush.ChainError, match="breaks"):
        scan_flush.trace_chain(graph, 0)


def test_scan_trace_reset_synchronizer():
    graph = scan_flush.Graph(scan_flush.read_netlist(CASES / "scan_chain_mux.v")["eor_top"])
    chain = scan_flush.trace_chain(graph, 0)
    assert chain["segments"] == [("flops", ["first$_DFF_P_", "sync.stage1_q$_DFF_PN0_"])]
    assert chain["parity"] == 0


def test_scan_trace_reset_synchronizer_hold_inverter(tmp_path):
    held = tmp_path / "held.v"
    text = (CASES / "scan_chain_mux.v").read_text()
    held.write_text(text.replace(".D(net6),", ".D(net9),").replace(
        " DFFASRHQNx1", " wire net9;\n INVx1_ASAP7_75t_R hold1 (.A(net6),\n    .Y(net9));\n DFFASRHQNx1", 1))
    graph = scan_flush.Graph(scan_flush.read_netlist(held)["eor_top"])
    chain = scan_flush.trace_chain(graph, 0)
    assert chain["segments"] == [("flops", ["first$_DFF_P_", "sync.stage1_q$_DFF_PN0_"])]
    assert chain["parity"] == 1


def test_scan_trace_mux_on_wrong_pin(tmp_path):
    broken = tmp_path / "broken.v"
    text = (CASES / "scan_chain_mux.v").read_text()
    broken.write_text(text.replace(".A2(net1)", ".A2(net5)").replace(".B2(net5)", ".B2(net1)"))
    graph = scan_flush.Graph(scan_flush.read_netlist(broken)["eor_top"])
    with pytest.raises(scan_flush.ChainError, match="breaks"):
        scan_flush.trace_chain(graph, 0)


def test_scan_compare():
    rows = [(format(bit, "01b"), "x") for bit in (1, 0, 0, 1, 1)]
    shifted = [(rows[cycle][0], rows[cycle - 1][0] if cycle else "x") for cycle in range(len(rows))]
    assert scan_flush.compare(shifted, 0, 2, 0)[1] == 0
    assert scan_flush.compare(shifted, 0, 2, 1)[1] == 4
    assert scan_flush.compare(shifted, 0, 3, 0)[1] > 0


# SLVT SHARE

def test_slvt_tally():
    counts = slvt_share.masters_from_netlist(CASES / "scan_chain.v", "eor_slice")
    assert slvt_share.tally(counts) == (6, 1)


def test_slvt_unreadable_statement(tmp_path):
    bad = tmp_path / "bad.v"
    bad.write_text((CASES / "scan_chain.v").read_text().replace(" wire net5;", " wire net5;\n INVx1 = x;"))
    with pytest.raises(ValueError):
        slvt_share.masters_from_netlist(bad, "eor_slice")


# CLOCK SLEW

def clock_slew_lines():
    return (CASES / "clock_slew_session.txt").read_text().splitlines()


def clock_slew_failures(pins, capsys):
    report = flat_timing.Report()
    clock_slew.check_session(report, "func/SS", pins, 60.0)
    return report.failures, capsys.readouterr().out


def test_clock_slew_within_limit(capsys):
    failures, out = clock_slew_failures(clock_slew.read_pins(clock_slew_lines()), capsys)
    assert failures == 0, out
    assert "0 of 6 clock-network pins over 60 ps; worst clkbuf_leaf_16_clk_3/A 48.2 ps" in out


def test_clock_slew_buffer_input_over(capsys):
    pins = clock_slew.read_pins(clock_slew_lines())
    pins["clkbuf_leaf_16_clk_3/A"] = 122.5
    failures, out = clock_slew_failures(pins, capsys)
    assert failures == 1
    assert "FAIL  clock_slew/func/SS: 1 of 6 clock-network pins over 60 ps; worst clkbuf_leaf_16_clk_3/A 122.5 ps" in out


@pytest.mark.parametrize("edit", [
    lambda lines: [line for line in lines if not line.startswith("SLEW COUNT")],
    lambda lines: lines[:2] + ["SLEW PIN clkbuf_0_core_clk/A"] + lines[2:],
    lambda lines: ["SLEW COUNT 0", "SLEW DONE"],
])
def test_clock_slew_unreadable_session(edit):
    with pytest.raises(ValueError):
        clock_slew.read_pins(edit(clock_slew_lines()))


def test_clock_slew_limit_from_sdc(tmp_path):
    assert clock_slew.clock_limit(ROOT / "flow/eor_slice/func.sdc") == 60.0
    sdc = tmp_path / "bare.sdc"
    sdc.write_text("create_clock -name core_clk -period 943 [get_ports core_clk]\n")
    with pytest.raises(ValueError):
        clock_slew.clock_limit(sdc)
