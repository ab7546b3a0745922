#!/usr/bin/env python3
import argparse
import sys
from collections import deque
from dataclasses import dataclass
from pathlib import Path

import numpy as np

import signal_chain as chain
from scenario import CONFIG_RESET, ScenarioError, parse_scenario

CASES = Path(__file__).resolve().parents[1] / "tests" / "cases"
SUBBANDS = 18
TABLE_WORDS = 256
QUEUE_DEPTH = 4
SOURCE_CHECK_SUBCARRIERS = 12
UNKNOWN_WORD = (1 << 128) - 1

IRQ_OVERFLOW = 1 << 0
IRQ_NO_RECORD = 1 << 1
IRQ_FRAMING = 1 << 2
IRQ_TAG_MISMATCH = 1 << 3
IRQ_SUBBAND_LOST = 1 << 4


def effective_config(registers):
    config = dict(registers)
    config["nprb"] = min(max(config["nprb"], 1), 273)
    config["ports"] = min(max(config["ports"], 1), 4)
    return config


@dataclass
class SymbolLog:
    line: int
    slot: int
    symbol: int
    strobe: bool
    record: object = None
    subcarriers: int = 0
    selecting: int = 0
    sel: int = 0
    est: int = 0
    stat: int = 0
    irq: int = 0


@dataclass
class Record:
    index: int
    sequence: int
    slot: int
    symbol: int
    dmrs: bool
    table: int
    clear: bool
    config: dict
    c_init: tuple
    x2_state: tuple
    nocheck: bool
    log: SymbolLog


@dataclass
class SubbandRecord:
    record: Record
    subband: int
    prbs: int
    bad: bool
    energies_follow: bool
    energies: object = None
    estimates: object = None


class Panel:
    def __init__(self, index):
        self.index = index
        self.queue = deque()
        self.history = np.zeros((SUBBANDS, chain.PORTS, chain.BEAMS), dtype=np.int64)
        self.valid = np.zeros((SUBBANDS, chain.PORTS, 2), dtype=bool)


class BeamSpaceEstimator:
    def __init__(self, beams_per_port=6):
        self.beams_per_port = beams_per_port
        self.source = {"seed": 1, "noise": 4, "tone": 0}
        self.staging = dict(CONFIG_RESET)
        self.committed = dict(CONFIG_RESET)
        self.table_memory = [[UNKNOWN_WORD] * TABLE_WORDS for _ in range(2)]
        self.record_count = 0
        self.sel = []
        self.est = []
        self.stat = []
        self.logs = []
        self.source_check = None
        self.commit_at_strobe = False
        self.panels = [Panel(index) for index in range(4)]
        self.reset_core()

    # RESETS

    def reset_core(self):
        self.active = effective_config(CONFIG_RESET)
        self.pending = effective_config(self.committed)
        self.clear_pending = False
        self.sequence = 0
        self.last_slot = None
        self.dmrs_in_slot = False
        self.table = 1
        self.written = [[False] * SUBBANDS for _ in range(2)]
        self.fifos = [deque() for _ in range(4)]
        for panel in self.panels:
            panel.queue.clear()
            panel.valid[:] = False

    def reset_apb(self):
        self.staging = dict(CONFIG_RESET)
        self.committed = dict(CONFIG_RESET)
        self.pending = effective_config(self.committed)

    # CONFIGURATION

    def stage(self, values):
        self.staging.update(values)

    def commit(self):
        self.committed = dict(self.staging)
        self.pending = effective_config(self.committed)

    # SYMBOL RECORDS

    def make_record(self, slot, symbol, nocheck, log):
        if self.last_slot is None or slot != self.last_slot:
            if self.commit_at_strobe:
                raise ScenarioError(f"line {log.line}: a commit at this strobe would meet the first strobe of a slot")
            if self.pending is not None:
                self.active = self.pending
                self.pending = None
            self.last_slot = slot
            self.dmrs_in_slot = False

        config = self.active
        dmrs = bool(config["enable"]) and bool((config["mask"] >> symbol) & 1)
        if dmrs and not self.dmrs_in_slot:
            self.table ^= 1
            self.written[self.table] = [False] * SUBBANDS
            self.dmrs_in_slot = True

        c_init = chain.group_c_init(slot, symbol, config["nid0"], config["nid1"], config["scid"], config["group"])
        record = Record(
            index=self.record_count,
            sequence=self.sequence,
            slot=slot,
            symbol=symbol,
            dmrs=dmrs,
            table=self.table,
            clear=self.clear_pending,
            config=config,
            c_init=c_init,
            x2_state=tuple(chain.advanced_x2_state(value) for value in c_init),
            nocheck=nocheck,
            log=log,
        )
        self.record_count += 1
        self.sequence = (self.sequence + 1) % 256
        self.clear_pending = False
        self.commit_at_strobe = False

        for panel in self.panels:
            if record.clear:
                panel.valid[:] = False
            if len(panel.queue) == QUEUE_DEPTH:
                self.drop_record(panel, panel.queue.popleft())
                log.irq |= IRQ_OVERFLOW
            panel.queue.append(record)
        return record

    def take_record(self, panel, slot, symbol):
        for position, record in enumerate(panel.queue):
            if record.slot == slot and record.symbol == symbol:
                for _ in range(position):
                    self.drop_record(panel, panel.queue.popleft())
                panel.queue.popleft()
                return record
        return None

    def drop_record(self, panel, record):
        # A DMRS record whose data never came sends its subbands' headers as bad, as for a cut
        if not record.dmrs:
            return
        prbs = record.config["nprb"]
        for subband in range((prbs + 15) // 16):
            count = min(16, prbs - 16 * subband)
            self.fifos[panel.index].append(SubbandRecord(record, subband, count, True, False))

    def source_beats(self, slot, symbol):
        beats = []
        for panel in range(4):
            inphase, quadrature = chain.antenna_samples(
                self.source["seed"], self.source["noise"], self.source["tone"],
                panel, slot, symbol, SOURCE_CHECK_SUBCARRIERS)
            beats.extend(chain.pack_antenna_beats(inphase, quadrature))
        return beats

    # PANEL

    def run_panel(self, panel, record, received):
        config = record.config
        prbs = config["nprb"]
        ports = config["ports"]
        inphase, quadrature = chain.antenna_samples(
            self.source["seed"], self.source["noise"], self.source["tone"],
            panel.index, record.slot, record.symbol, chain.SUBCARRIERS_PER_PRB * prbs)
        estimate_real, estimate_imag = chain.panel_estimates(
            inphase, quadrature, record.c_init, prbs, config["eshift"])

        subband_records = []
        for subband in range((prbs + 15) // 16):
            first = 16 * subband
            count = min(16, prbs - first)
            bad = chain.SUBCARRIERS_PER_PRB * (first + count) > received
            selecting = not self.written[record.table][subband]
            follow = selecting and not bad
            entry = SubbandRecord(record, subband, count, bad, follow)
            if not bad:
                entry.estimates = (estimate_real[:, first:first + count, :], estimate_imag[:, first:first + count, :])
            if follow:
                entry.energies = self.filter_subband(panel, record, subband, entry.estimates, ports)
            subband_records.append(entry)
        return subband_records

    def filter_subband(self, panel, record, subband, estimates, ports):
        real, imag = estimates
        energy_prb = real[:ports] ** 2 + imag[:ports] ** 2
        chain.check_width(energy_prb, 32, "PRB energy", signed=False)
        energy_now = energy_prb.sum(axis=1)
        chain.check_width(energy_now, 36, "E_now", signed=False)
        codes = np.zeros((ports, chain.BEAMS), dtype=np.int64)
        for port in range(ports):
            for half in range(2):
                valid = panel.valid[subband, port, half]
                for beam in range(8 * half, 8 * half + 8):
                    codes[port, beam] = chain.filter_code(
                        panel.history[subband, port, beam], energy_now[port, beam],
                        record.config["ashift"], valid)
                panel.valid[subband, port, half] = True
            panel.history[subband, port] = codes[port]
        return codes

    # JOIN, SORTER, TABLE AND GATHER

    def join(self):
        while all(self.fifos):
            heads = [fifo[0] for fifo in self.fifos]
            keys = [(head.record.index, head.subband) for head in heads]
            newest = max(keys)
            if any(key != newest for key in keys):
                for fifo, key in zip(self.fifos, keys):
                    if key < newest:
                        fifo[0].record.log.irq |= IRQ_TAG_MISMATCH
                        fifo.popleft()
                continue

            for fifo in self.fifos:
                fifo.popleft()
            log = heads[0].record.log
            if len({head.energies_follow for head in heads}) > 1:
                log.irq |= IRQ_TAG_MISMATCH
                continue
            if any(head.bad for head in heads):
                log.irq |= IRQ_SUBBAND_LOST
                continue
            self.deliver(heads)

    def sort_port(self, heads, port):
        candidates = []
        for panel, head in enumerate(heads):
            for beam in range(chain.BEAMS):
                beam_id = 16 * panel + beam
                candidates.append((int(head.energies[port, beam]), 63 - beam_id, beam_id))
        candidates.sort(reverse=True)
        return [(code, beam_id) for code, _, beam_id in candidates[:self.beams_per_port]]

    def write_list(self, table, subband, port, entries, known):
        words_per_list = (self.beams_per_port + 4) // 5
        for word_index in range(words_per_list):
            word = 0
            for slot_index, (code, beam_id) in enumerate(entries[5 * word_index:5 * word_index + 5]):
                word |= (code | (beam_id << 16)) << (22 * slot_index)
            address = 3 * (4 * subband + port) + word_index
            self.table_memory[table][address] = word if known else UNKNOWN_WORD

    def read_list(self, table, subband, port, record):
        entries = []
        for rank in range(self.beams_per_port):
            word = self.table_memory[table][3 * (4 * subband + port) + rank // 5]
            if word == UNKNOWN_WORD:
                raise ScenarioError(
                    f"line {record.log.line}: subband {subband} reads a list that the model cannot know")
            entry = (word >> (22 * (rank % 5))) & 0x3FFFFF
            entries.append((entry & 0xFFFF, entry >> 16))
        return entries

    def deliver(self, heads):
        record = heads[0].record
        subband = heads[0].subband
        ports = record.config["ports"]
        log = record.log
        check = not record.nocheck

        if heads[0].energies_follow:
            lists = [self.sort_port(heads, port) for port in range(ports)]
            for port, entries in enumerate(lists):
                self.write_list(record.table, subband, port, entries, check)
            self.written[record.table][subband] = True
            log.selecting += 1
        else:
            lists = [self.read_list(record.table, subband, port, record) for port in range(ports)]

        tag = (record.slot, record.symbol)
        for port, entries in enumerate(lists):
            for rank, (code, beam_id) in enumerate(entries):
                if check:
                    self.sel.append(sel_beat(code, beam_id, rank, port, subband, *tag))
                    log.sel += 1

        for port, entries in enumerate(lists):
            for rank, (code, beam_id) in enumerate(entries):
                real, imag = heads[beam_id // 16].estimates
                values_real = real[port, :, beam_id % 16]
                values_imag = imag[port, :, beam_id % 16]
                if check:
                    for prb in range(heads[0].prbs):
                        self.est.append(est_beat(values_real[prb], values_imag[prb], prb, rank, port, subband, *tag))
                    exponent = chain.block_exponent(np.concatenate((values_real, values_imag)))
                    self.stat.append(stat_beat(code, beam_id, rank, port, subband, exponent, *tag))
                    log.est += heads[0].prbs
                    log.stat += 1

    # SCENARIO

    def symbol(self, directive, later_symbols):
        slot = directive.values["slot"]
        symbol = directive.values["symbol"]
        flags = directive.flags
        log = SymbolLog(directive.line, slot, symbol, not flags.get("nostrobe"))
        self.logs.append(log)

        if log.strobe:
            log.record = self.make_record(slot, symbol, bool(flags.get("nocheck")), log)
            log.subcarriers = chain.SUBCARRIERS_PER_PRB * log.record.config["nprb"]
        else:
            log.subcarriers = chain.SUBCARRIERS_PER_PRB * self.active["nprb"]
        if self.source_check is None and not flags.get("lost"):
            self.source_check = (log, self.source_beats(slot, symbol))
        if flags["cut"] and not later_symbols:
            raise ScenarioError(f"line {directive.line}: a cut symbol needs a following symbol")

        for panel in self.panels:
            if flags.get("lost") or panel.index in flags["drop"]:
                continue
            record = self.take_record(panel, slot, symbol)
            if record is None:
                log.irq |= IRQ_NO_RECORD
                continue
            if not log.strobe:
                # Data without a strobe that finds its record, strobed by a lost line: outputs count here
                record.log = log
                log.record = record
                log.subcarriers = chain.SUBCARRIERS_PER_PRB * record.config["nprb"]
            if not record.dmrs:
                continue
            full = chain.SUBCARRIERS_PER_PRB * record.config["nprb"]
            received = flags["cut"].get(panel.index, full)
            if received >= full and panel.index in flags["cut"]:
                raise ScenarioError(f"line {directive.line}: cut must end before the last subcarrier")
            if panel.index in flags["cut"] or panel.index in flags["extra"]:
                log.irq |= IRQ_FRAMING
            self.fifos[panel.index].extend(self.run_panel(panel, record, received))
        self.join()

    def run(self, directives):
        check_scenario(directives)
        for position, directive in enumerate(directives):
            kind = directive.kind
            if kind == "beams":
                self.beams_per_port = directive.values["count"]
            elif kind == "source":
                self.source.update(directive.values)
            elif kind == "stage":
                self.stage(directive.values)
            elif kind == "config":
                self.stage(directive.values)
                self.commit()
                self.commit_at_strobe = bool(directive.flags.get("atstrobe"))
            elif kind == "clear":
                self.clear_pending = True
            elif kind == "symbol":
                later = any(item.kind == "symbol" for item in directives[position + 1:])
                self.symbol(directive, later)
            elif kind == "reset":
                domain = directive.values["domain"]
                if domain in ("apb", "both"):
                    self.reset_apb()
                if domain in ("core", "both"):
                    self.reset_core()
            elif kind in ("idle", "timing", "errors"):
                pass
        if any(self.fifos):
            raise ScenarioError("the run ends with subband records waiting at the join, so panels would stall")


def check_scenario(directives):
    nocheck_tags = {}
    for directive in directives:
        if directive.kind == "symbol" and directive.flags.get("nocheck"):
            nocheck_tags[directive.values["slot"], directive.values["symbol"]] = directive.line
    for directive in directives:
        if directive.kind != "symbol":
            continue
        tag = directive.values["slot"], directive.values["symbol"]
        if tag in nocheck_tags and nocheck_tags[tag] != directive.line:
            raise ScenarioError(f"line {directive.line}: tag {tag} is also used by nocheck symbol on line {nocheck_tags[tag]}")

    for position, directive in enumerate(directives):
        if directive.kind == "symbol" and directive.flags["cut"]:
            later = [item for item in directives[position + 1:] if item.kind == "symbol"]
            for panel in directive.flags["cut"]:
                if later and (later[0].flags.get("lost") or panel in later[0].flags["drop"]):
                    raise ScenarioError(f"line {directive.line}: the symbol after a cut must send data on panel {panel}")

    for position, directive in enumerate(directives):
        following = directives[position + 1] if position + 1 < len(directives) else None
        previous = directives[position - 1] if position > 0 else None
        if directive.kind == "clear" and following is not None and following.kind == "reset":
            raise ScenarioError(f"line {directive.line}: a clear must reach a symbol record before a reset")
        if directive.kind == "config" and directive.flags.get("atstrobe"):
            if following is None or following.kind != "symbol" or following.flags.get("nostrobe"):
                raise ScenarioError(f"line {directive.line}: atstrobe needs a strobed symbol next")
        if directive.kind == "reset" and directive.flags.get("during") == "symbol":
            if previous is None or previous.kind != "symbol":
                raise ScenarioError(f"line {directive.line}: during=symbol needs a symbol just before")
            if directive.values["domain"] != "apb" and not previous.flags.get("nocheck"):
                raise ScenarioError(f"line {directive.line}: a core reset inside a symbol needs that symbol nocheck")
        if directive.kind == "reset" and directive.flags.get("during") == "commit":
            if previous is None or previous.kind != "config":
                raise ScenarioError(f"line {directive.line}: during=commit needs a config just before")


# OUTPUT BEATS

def field_value(value, width):
    return int(value) & ((1 << width) - 1)


def sel_beat(code, beam_id, rank, port, subband, slot, symbol):
    return (field_value(code, 16) | beam_id << 16 | rank << 22 | port << 26 | subband << 28
            | slot << 33 | symbol << 38)


def est_beat(real, imag, prb, rank, port, subband, slot, symbol):
    return (field_value(real, 16) | field_value(imag, 16) << 16 | prb << 32 | rank << 36 | port << 40
            | subband << 42 | slot << 47 | symbol << 52)


def stat_beat(code, beam_id, rank, port, subband, exponent, slot, symbol):
    return (field_value(code, 16) | beam_id << 16 | rank << 22 | port << 26 | subband << 28
            | exponent << 33 | slot << 37 | symbol << 42)


# FILES

def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_summary(path, model):
    totals = {"sel": len(model.sel), "est": len(model.est), "stat": len(model.stat)}
    irq = 0
    for log in model.logs:
        irq |= log.irq
    lines = [
        "# Generated by model/bse_model.py from scenario.txt",
        f"beams_per_port {model.beams_per_port}",
        f"sel_beats {totals['sel']}",
        f"est_beats {totals['est']}",
        f"stat_beats {totals['stat']}",
        f"table_words {TABLE_WORDS}",
        f"source_beats {len(model.source_check[1]) if model.source_check else 0}"
        f" line {model.source_check[0].line if model.source_check else 0}",
        f"irq_status 0x{irq:02x}",
        f"symbol_lines {len(model.logs)}",
        "# line slot symbol strobe sequence dmrs table nprb ports eshift ashift subcarriers selecting"
        " sel est stat irq c_init0 c_init1 x2_0 x2_1",
    ]
    for log in model.logs:
        record = log.record
        if record is None:
            lines.append(f"symbol {log.line} {log.slot} {log.symbol} 0 - - - - - - - {log.subcarriers} "
                         f"{log.selecting} {log.sel} {log.est} {log.stat} 0x{log.irq:02x} - - - -")
            continue
        config = record.config
        lines.append(
            f"symbol {log.line} {log.slot} {log.symbol} {int(log.strobe)} {record.sequence} {int(record.dmrs)} "
            f"{record.table} {config['nprb']} {config['ports']} {config['eshift']} {config['ashift']} "
            f"{chain.SUBCARRIERS_PER_PRB * config['nprb']} {log.selecting} {log.sel} {log.est} {log.stat} "
            f"0x{log.irq:02x} 0x{record.c_init[0]:08x} 0x{record.c_init[1]:08x} "
            f"0x{record.x2_state[0]:08x} 0x{record.x2_state[1]:08x}")
    Path(path).write_text("\n".join(lines) + "\n")


def run_case(case, output=None):
    case = Path(case)
    output = Path(output) if output else case
    output.mkdir(parents=True, exist_ok=True)
    directives = parse_scenario((case / "scenario.txt").read_text())
    model = BeamSpaceEstimator()
    model.run(directives)

    write_hex(output / "sel.hex", model.sel, 11)
    write_hex(output / "est.hex", model.est, 14)
    write_hex(output / "stat.hex", model.stat, 12)
    for table in range(2):
        write_hex(output / f"table{table}.hex", model.table_memory[table], 32)
    write_hex(output / "source.hex", model.source_check[1] if model.source_check else [], 16)
    write_summary(output / "summary.txt", model)
    return model


def main():
    parser = argparse.ArgumentParser(description="Bit-exact reference model of Pericon-BSE")
    parser.add_argument("cases", nargs="*", help="folders holding scenario.txt")
    parser.add_argument("--all", action="store_true", help="every folder of tests/cases that holds scenario.txt")
    parser.add_argument("--output", help="write the files here instead of the case folder (one case only)")
    arguments = parser.parse_args()
    cases = list(arguments.cases)
    if arguments.all:
        cases += sorted(str(path.parent) for path in CASES.glob("*/scenario.txt"))
    if not cases:
        parser.error("no case given")
    if arguments.output and len(cases) != 1:
        parser.error("--output takes one case")

    for case in cases:
        try:
            model = run_case(case, arguments.output)
        except (ScenarioError, OSError) as error:
            print(f"{case}: {error}", file=sys.stderr)
            return 1
        print(f"{case}: sel {len(model.sel)} est {len(model.est)} stat {len(model.stat)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
