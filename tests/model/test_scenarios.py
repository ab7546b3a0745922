import unittest

import numpy as np

from context import bse_model, chain, scenario

HEADER = """
source seed 5 noise 4 tone 1500
config nprb 20 ports 4 mask 0x804 nid0 10 nid1 11 enable 1
"""


def run(text, beams=8):
    model = bse_model.BeamSpaceEstimator(beams)
    model.run(scenario.parse_scenario(HEADER + text))
    return model


def decode_sel(word):
    return {"code": word & 0xFFFF, "beam": (word >> 16) & 63, "rank": (word >> 22) & 15,
            "port": (word >> 26) & 3, "subband": (word >> 28) & 31, "slot": (word >> 33) & 31,
            "symbol": (word >> 38) & 15}


def decode_est(word):
    def signed(value):
        return value - 65536 if value >= 32768 else value
    return {"i": signed(word & 0xFFFF), "q": signed((word >> 16) & 0xFFFF), "prb": (word >> 32) & 15,
            "rank": (word >> 36) & 15, "port": (word >> 40) & 3, "subband": (word >> 42) & 31,
            "slot": (word >> 47) & 31, "symbol": (word >> 52) & 15}


def tagged(words, decode, slot, symbol):
    return [decode(word) for word in words if decode(word)["slot"] == slot and decode(word)["symbol"] == symbol]


class TableAndSelectionTest(unittest.TestCase):
    def test_tables_alternate_whatever_the_slot_numbers(self):
        model = run("symbol 3 2\nsymbol 3 11\nsymbol 7 2\nsymbol 11 2\nsymbol 11 3\n")
        self.assertEqual([log.record.table for log in model.logs], [0, 0, 1, 0, 0])
        self.assertEqual([log.selecting for log in model.logs], [2, 0, 2, 2, 0])

    def test_first_slot_after_core_reset_uses_table_zero(self):
        model = run("symbol 0 2\nsymbol 1 2\nreset core\nsymbol 2 2\n")
        self.assertEqual([log.record.table for log in model.logs], [0, 1, 0])
        self.assertEqual([log.record.sequence for log in model.logs], [0, 1, 0])

    def test_later_symbols_repeat_the_slot_lists(self):
        model = run("symbol 0 2\nsymbol 0 11\n")
        first = tagged(model.sel, decode_sel, 0, 2)
        second = tagged(model.sel, decode_sel, 0, 11)
        strip = [{key: value for key, value in beat.items() if key != "symbol"} for beat in first]
        self.assertEqual(strip, [{key: value for key, value in beat.items() if key != "symbol"} for beat in second])
        self.assertEqual(len(first), 2 * 4 * 8)

    def test_lost_first_symbol_selects_on_the_next(self):
        model = run("symbol 0 2 lost\nsymbol 0 3\nsymbol 0 11\n")
        self.assertEqual(model.logs[0].sel, 0)
        self.assertEqual(model.logs[2].selecting, 2)
        self.assertEqual(model.logs[2].record.table, 0)

    def test_unannounced_symbol_moves_the_table_switch(self):
        model = run("symbol 0 2\nsymbol 1 2 nostrobe\nsymbol 1 11\n")
        self.assertEqual(model.logs[1].irq, bse_model.IRQ_NO_RECORD)
        self.assertEqual(model.logs[2].record.table, 1)
        self.assertEqual(model.logs[2].selecting, 2)

    def test_unannounced_symbol_takes_a_record_strobed_earlier(self):
        model = run("symbol 0 2 lost\nsymbol 0 2 nostrobe\n")
        self.assertEqual(model.logs[1].irq, 0)
        self.assertIs(model.logs[1].record, model.logs[0].record)
        self.assertEqual((model.logs[0].selecting, model.logs[1].selecting), (0, 2))
        self.assertEqual(model.logs[1].subcarriers, 240)

    def test_ties_go_to_lower_beam(self):
        model = run("source noise 16 tone 0\nconfig eshift 15\nsymbol 0 2\n")
        beams = [beat["beam"] for beat in tagged(model.sel, decode_sel, 0, 2) if beat["port"] == 0]
        self.assertEqual(beams[:8], list(range(8)))

    def test_sel_is_sorted_by_key(self):
        model = run("symbol 0 2\n")
        beats = tagged(model.sel, decode_sel, 0, 2)
        for start in range(0, len(beats), 8):
            keys = [(beat["code"], 63 - beat["beam"]) for beat in beats[start:start + 8]]
            self.assertEqual(keys, sorted(keys, reverse=True))


class GatherTest(unittest.TestCase):
    def test_estimates_come_from_the_selected_beams(self):
        model = run("symbol 0 2\n")
        sel = tagged(model.sel, decode_sel, 0, 2)
        est = tagged(model.est, decode_est, 0, 2)
        record = model.logs[0].record
        panels = []
        for panel in range(4):
            inphase, quadrature = chain.antenna_samples(5, 4, 1500, panel, 0, 2, 240)
            panels.append(chain.panel_estimates(inphase, quadrature, record.c_init, 20, 3))
        position = 0
        for beat in sel:
            count = 16 if beat["subband"] == 0 else 4
            real, imag = panels[beat["beam"] // 16]
            for prb in range(count):
                got = est[position]
                self.assertEqual((got["rank"], got["port"], got["subband"], got["prb"]),
                                 (beat["rank"], beat["port"], beat["subband"], prb))
                absolute = 16 * beat["subband"] + prb
                self.assertEqual(got["i"], real[beat["port"], absolute, beat["beam"] % 16])
                self.assertEqual(got["q"], imag[beat["port"], absolute, beat["beam"] % 16])
                position += 1
        self.assertEqual(position, len(est))

    def test_stat_exponent_and_code(self):
        model = run("symbol 0 2\n")
        sel = tagged(model.sel, decode_sel, 0, 2)
        est = tagged(model.est, decode_est, 0, 2)
        position = 0
        for beat, stat in zip(sel, model.stat):
            count = 16 if beat["subband"] == 0 else 4
            values = [est[position + prb][part] for prb in range(count) for part in ("i", "q")]
            position += count
            self.assertEqual(stat & 0xFFFF, beat["code"])
            self.assertEqual((stat >> 16) & 63, beat["beam"])
            self.assertEqual((stat >> 33) & 15, chain.block_exponent(values))


class HistoryTest(unittest.TestCase):
    def test_cut_leaves_the_history_of_bad_subbands(self):
        model = run("symbol 0 2\nsymbol 1 2\n")
        before = run("symbol 0 2\n").panels
        cut = run("symbol 0 2\nsymbol 1 2 cut=1:100\nsymbol 1 3\n")
        self.assertTrue((cut.panels[1].history == before[1].history).all())
        self.assertFalse((cut.panels[0].history == before[0].history).all())
        self.assertTrue((cut.panels[0].history == model.panels[0].history).all())
        self.assertEqual(cut.logs[1].irq, bse_model.IRQ_FRAMING | bse_model.IRQ_TAG_MISMATCH)

    def test_cut_on_a_repeating_subband_loses_it(self):
        model = run("symbol 0 2\nsymbol 0 11 cut=2:200\nsymbol 0 12\n")
        self.assertEqual(model.logs[1].irq, bse_model.IRQ_FRAMING | bse_model.IRQ_SUBBAND_LOST)
        self.assertEqual({beat["subband"] for beat in tagged(model.sel, decode_sel, 0, 11)}, {0})

    def test_first_update_takes_the_new_energy(self):
        model = run("config ashift 7\nsymbol 0 2\n")
        beats = tagged(model.sel, decode_sel, 0, 2)
        reference = run("config ashift 0\nsymbol 0 2\n")
        self.assertEqual(beats, tagged(reference.sel, decode_sel, 0, 2))

    def test_clear_restarts_the_filter(self):
        plain = run("config ashift 0\nsymbol 0 2\nconfig ashift 7\nsymbol 1 2\n")
        cleared = run("config ashift 0\nsymbol 0 2\nconfig ashift 7\nclear\nsymbol 1 2\n")
        fresh = run("config ashift 0\nsymbol 1 2\n")
        self.assertTrue(cleared.logs[1].record.clear)
        self.assertEqual(tagged(cleared.sel, decode_sel, 1, 2), tagged(fresh.sel, decode_sel, 1, 2))
        self.assertNotEqual(tagged(plain.sel, decode_sel, 1, 2), tagged(fresh.sel, decode_sel, 1, 2))

    def test_dropped_panel_keeps_its_history(self):
        model = run("symbol 0 2 drop=2\nsymbol 0 11\n")
        self.assertEqual(model.logs[0].irq, bse_model.IRQ_TAG_MISMATCH)
        single = run("symbol 0 11\n")
        self.assertTrue((model.panels[2].history == single.panels[2].history).all())
        self.assertFalse((model.panels[0].history == single.panels[0].history).all())

    def test_drop_is_settled_by_the_next_first_beat(self):
        model = run("symbol 0 2 drop=1\nsymbol 0 3\n")
        self.assertEqual(model.logs[0].irq, bse_model.IRQ_TAG_MISMATCH)
        self.assertFalse(any(model.fifos))
        self.assertFalse(model.panels[1].valid.any())
        self.assertTrue(model.panels[0].valid[:2].all())

    def test_lost_symbol_loses_its_subbands(self):
        model = run("symbol 0 2 lost\nsymbol 0 3\nsymbol 0 11\n")
        self.assertEqual(model.logs[0].irq, bse_model.IRQ_SUBBAND_LOST)
        self.assertEqual(model.logs[2].selecting, 2)

    def test_drop_of_a_symbol_that_does_not_select_loses_it(self):
        model = run("symbol 0 2\nsymbol 0 11 drop=3\nsymbol 0 12\n")
        self.assertEqual(model.logs[1].irq, bse_model.IRQ_SUBBAND_LOST)
        self.assertEqual(tagged(model.sel, decode_sel, 0, 11), [])

    def test_overflow_sends_a_dropped_record_as_bad(self):
        model = run("symbol 0 2 drop=0\nsymbol 0 4 lost\nsymbol 0 5 lost\nsymbol 0 6 lost\nsymbol 0 7 lost\n")
        self.assertEqual(model.logs[0].irq, bse_model.IRQ_TAG_MISMATCH)
        self.assertEqual(model.logs[4].irq, bse_model.IRQ_OVERFLOW)
        self.assertFalse(any(model.fifos))

    def test_two_records_pushed_out_are_both_sent_as_bad(self):
        model = run("config mask 0x7f\nsymbol 0 0\n"
                    + "".join(f"symbol 0 {symbol} lost\n" for symbol in range(1, 7))
                    + "".join(f"symbol 0 {symbol} nostrobe\n" for symbol in range(3, 7)))
        self.assertEqual([log.irq for log in model.logs[1:7]], [bse_model.IRQ_SUBBAND_LOST] * 2 + [0, 0]
                         + [bse_model.IRQ_OVERFLOW] * 2)
        self.assertEqual([log.sel for log in model.logs[1:7]], [0] * 6)
        self.assertEqual([log.sel for log in model.logs[7:]], [2 * 4 * 8] * 4)
        self.assertEqual([log.record.sequence for log in model.logs[7:]], [3, 4, 5, 6])
        self.assertFalse(any(model.fifos))


class ConfigurationTest(unittest.TestCase):
    def test_commit_waits_for_the_next_slot(self):
        model = run("symbol 0 2\nconfig ports 2 atstrobe\nsymbol 0 11\nsymbol 1 2\n")
        self.assertEqual([log.record.config["ports"] for log in model.logs], [4, 4, 2])

    def test_commit_at_a_slot_start_is_refused(self):
        with self.assertRaises(scenario.ScenarioError):
            run("symbol 0 2\nconfig ports 2 atstrobe\nsymbol 1 2\n")

    def test_core_reset_returns_to_the_committed_copy(self):
        model = run("symbol 0 2\nstage ports 1 nprb 5\nreset core\nsymbol 1 2\nconfig\nsymbol 2 2\n")
        self.assertEqual([log.record.config["ports"] for log in model.logs], [4, 4, 1])
        self.assertEqual(model.logs[2].record.config["nprb"], 5)

    def test_apb_reset_keeps_the_slot(self):
        model = run("symbol 0 2\nreset apb\nsymbol 0 11\nsymbol 1 2\n")
        self.assertEqual([log.record.dmrs for log in model.logs], [True, True, False])

    def test_clamps(self):
        model = run("config nprb 0 ports 0\nsymbol 0 2\nconfig nprb 500 ports 7\nsymbol 1 2\n")
        self.assertEqual([(log.record.config["nprb"], log.record.config["ports"]) for log in model.logs],
                         [(1, 1), (273, 4)])

    def test_timing_leaves_the_outputs(self):
        model = run("timing lag 0 lead 32 spacing 16 hold 3:4000 gaps 0:50 ahead 4 est_hold 100\nsymbol 0 2\n")
        plain = run("symbol 0 2\n")
        self.assertEqual((model.sel, model.est, model.stat), (plain.sel, plain.est, plain.stat))

    def test_disabled_symbols_give_nothing(self):
        model = run("config enable 0\nsymbol 0 2\n")
        self.assertFalse(model.logs[0].record.dmrs)
        self.assertEqual(len(model.sel) + len(model.est) + len(model.stat), 0)


class ScenarioErrorTest(unittest.TestCase):
    def test_refused_scenarios(self):
        bad = [
            "symbol 0 2 cut=1:100\n",
            "symbol 0 2 cut=1:240\nsymbol 0 3\n",
            "symbol 0 2 cut=1:100\nsymbol 0 3 drop=1\nsymbol 0 11\n",
            "symbol 0 2 nocheck\nsymbol 0 2\n",
            "symbol 0 2 drop=1\n",
            "clear\nreset core\n",
            "symbol 0 2\nreset core during=symbol\n",
            "symbol 0 2 nocheck\nsymbol 0 11\n",
            "symbol 0 20\n",
            "config ports 8\n",
            "frobnicate\n",
            "symbol 0 2 drop=4\n",
            "symbol 0 2 drop=1\nsymbol 0 3 drop=1\n",
            "timing ahead 5\n",
            "timing lead 8\n",
            "timing hold 4:10\n",
            "timing lag\n",
        ]
        for text in bad:
            with self.subTest(text=text), self.assertRaises(scenario.ScenarioError):
                run(text)


if __name__ == "__main__":
    unittest.main()
