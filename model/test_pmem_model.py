#!/usr/bin/env python3
"""Unit checks of the PMEM reference model."""

import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pmem_model as model  # noqa: E402


def check_schedules_conflict_free():
    for kind in (model.FORWARD, model.INVERSE):
        result = model.prove_ntt_schedule(kind)
        assert result.ok, result.failures[:3]
    result = model.prove_fill_schedule()
    assert result.ok, result.failures[:3]


def check_automorphism_sample():
    summary = model.analyse_automorphisms([1, 3, 5, 17, 2049, 4097, 8191])
    assert not summary.failures, summary.failures

    x = np.random.default_rng(7).integers(0, model.Q, model.COEFFS, dtype=np.uint64)
    for g in (3, 4097):
        memory = model.automorphism_through_banks(model.to_banks(x), g)
        assert (model.from_banks(memory) == model.automorphism_reference(x, g)).all(), g


def check_negation_keeps_zero():
    q = model.Q
    values = np.array([0, 1, q - 1], dtype=np.uint64)
    assert model.negate(values, q).tolist() == [0, q - 1, 1]

    # g = 4097 negates every odd coefficient, so a zero there must stay zero
    x = np.arange(model.COEFFS, dtype=np.uint64) % 5
    y = model.automorphism_reference(x, 4097, q)
    assert (y[0::2] == x[0::2]).all()
    assert (y[1::2] == model.negate(x[1::2], q)).all()
    assert (y[1::2][x[1::2] == 0] == 0).all()


def check_incremental_form():
    galois = [3, 5, 9, 17, 33, 1025, 4097, 8191]
    closed = np.stack([model.automorphism_pairs(g) for g in galois])
    assert (model.automorphism_pairs_incremental(galois) == closed).all()


def check_forward_stages_match_direct_ntt():
    x = np.random.default_rng(8).integers(0, model.Q, model.COEFFS, dtype=np.uint64)
    y = x.copy()
    for stage in range(1, model.STAGES + 1):
        y = model.forward_stage(y, stage)
    assert (y == model.direct_ntt(x)).all()


def check_inverse_round_trip():
    x = np.random.default_rng(9).integers(0, model.Q, model.COEFFS, dtype=np.uint64)
    memory = model.to_banks(x)
    for stage in range(1, model.STAGES + 1):
        memory, _ = model.ntt_pass_through_banks(memory, model.FORWARD, stage)
    for stage in range(model.STAGES, 0, -1):
        memory, _ = model.ntt_pass_through_banks(memory, model.INVERSE, stage)
    assert (model.from_banks(memory) == x).all()


def check_boundary_slack():
    slack = model.boundary_slack()
    assert min(slack.values()) >= model.MIN_SLACK, slack


def check_gate_keeps_buffer_within_depth():
    for latency in (0, model.PLANNED_LATENCY, 7, 8, model.LATENCY_MAX):
        run = model.simulate_ntt(model.FORWARD_RUN, latency, model.PAIR_DEPTH_MIN)
        assert run.data_ok, latency
        assert run.peak <= model.PAIR_DEPTH_MIN, (latency, run.peak)
        if latency <= 7:
            assert run.ntt_cycles == model.STAGES * model.BEATS, (latency, run.ntt_cycles)
    planned = model.simulate_ntt(model.FORWARD_RUN, model.PLANNED_LATENCY, model.PAIR_DEPTH_MIN)
    assert planned.gate_counts[0] == 15 and planned.peak == 14


def check_entry_level_buffer():
    x = np.random.default_rng(10).integers(0, model.Q, model.COEFFS, dtype=np.uint64)
    for g in (3, 17):
        summary = model.analyse_automorphisms([g])
        expected = model.to_banks(model.automorphism_reference(x, g))
        worst = 0
        for bank in range(model.BANKS):
            peak, rows = model.simulate_automorphism_bank(g, bank, model.to_banks(x))
            worst = max(worst, peak)
            assert sorted(rows) == list(range(model.ROWS)), (g, bank)
            for row, writes in rows.items():
                assert writes == [tuple(int(v) for v in expected[bank, row])], (g, bank, row)
        assert worst == summary.peak[0], (g, worst, summary.peak[0])


def main():
    checks = [(name, function) for name, function in globals().items() if name.startswith("check_")]
    failed = 0
    for name, function in checks:
        try:
            function()
            print(f"PASS  {name}")
        except Exception:
            failed += 1
            print(f"FAIL  {name}")
            traceback.print_exc()
    print(f"{len(checks)} unit checks, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
