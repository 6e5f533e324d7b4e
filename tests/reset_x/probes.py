#!/usr/bin/env python3
"""Control registers that the reset X bench watches, found in the RTL or as flops of a netlist."""

import argparse
import re
import sys

# Registers under u_core that steer the chip after reset. Every one has an asynchronous reset in the RTL.
CONTROL = [
    # clocks and resets
    "u_clock_reset.core_reset_sync.first_stage",
    "u_clock_reset.core_reset_sync.synced",
    "u_clock_reset.sensor_reset_sync.first_stage",
    "u_clock_reset.sensor_reset_sync.synced",

    # SPI slave
    "u_spi_slave.bit_count",
    "u_spi_slave.read_toggle",
    "u_spi_slave.write_toggle",
    "u_spi_slave.read_toggle_seen",
    "u_spi_slave.write_toggle_seen",
    "u_spi_slave.read_ack",
    "u_spi_slave.reg_read",
    "u_spi_slave.reg_write",
    "u_spi_slave.spi_miso",
    "u_spi_slave.u_sync_read.data_o",
    "u_spi_slave.u_sync_write.data_o",
    "u_spi_slave.u_sync_ack.data_o",

    # registers
    "u_regfile.rx_reset",
    "u_regfile.fit_reset",
    "u_regfile.timer_enable",
    "u_regfile.irq_enable",
    "u_regfile.slot_load",
    "u_regfile.slot_enable_in",
    "u_regfile.mem_busy",
    "u_regfile.mem_req",
    "u_regfile.mem_error",
    "u_regfile.rx_error",
    "u_regfile.rx_overrun",
    "u_regfile.frame_done",
    "u_regfile.engine_idle_seen",
    "u_regfile.bist_start",
    "u_regfile.bist_finished",
    "u_regfile.bist_failed",

    # receiver
    "u_receiver.reset_request_q",
    "u_receiver.rx_reset_sync.synced",
    "u_receiver.timer_enable_sync.data_o",
    "u_receiver.timer_running",
    "u_receiver.conv_count",
    "u_receiver.sensor_conv",
    "u_receiver.nibble_count",
    "u_receiver.word_done",
    "u_receiver.frame_state",
    "u_receiver.word_count",
    "u_receiver.start_pending",
    "u_receiver.error_pending",
    "u_receiver.frame_open",
    "u_receiver.swap_pending",
    "u_receiver.fb_active",
    "u_receiver.frame_start",
    "u_receiver.frame_number",
    "u_receiver.rx_wr_en",
    "u_receiver.word_fifo.wr_binary",
    "u_receiver.word_fifo.wr_gray",
    "u_receiver.word_fifo.rd_binary",
    "u_receiver.word_fifo.rd_gray",

    # memories and BIST
    "u_mem_system.access_state",
    "u_mem_system.request_pending",
    "u_mem_system.mem_done",
    "u_mem_system.u_mbist.state",
    "u_mem_system.u_mbist.element",
    "u_mem_system.u_mbist.phase",
    "u_mem_system.u_mbist.bist_enable",
    "u_mem_system.u_mbist.done",

    # fit sequencer
    "u_fit_engine.u_seq.slot_enable",
    "u_fit_engine.u_seq.engine_idle",
    "u_fit_engine.u_seq.pass_busy",
    "u_fit_engine.u_seq.pass_iteration",
    "u_fit_engine.u_seq.passes_left",
    "u_fit_engine.u_seq.pass_slot",
    "u_fit_engine.u_seq.pass_timer",
    "u_fit_engine.u_seq.waiting",
    "u_fit_engine.u_seq.wait_count",
    "u_fit_engine.u_seq.solving",
    "u_fit_engine.u_seq.held",
    "u_fit_engine.u_seq.solve_start",
    "u_fit_engine.u_seq.handoff_running",
    "u_fit_engine.u_seq.commits_left",
    "u_fit_engine.u_seq.load_valid",
    "u_fit_engine.u_seq.rec_valid",
    "u_fit_engine.u_seq.sending_end",
    "u_fit_engine.u_seq.final_record",
    "u_fit_engine.u_seq.byte_index",
    "u_fit_engine.u_seq.word_index",
    "u_fit_engine.u_seq.byte_phase",

    # fit datapath control
    "u_fit_engine.u_gather.phase",
    "u_fit_engine.u_gather.sensor_valid",
    "u_fit_engine.u_gather.operation_valid",
    "u_fit_engine.u_field.row_valid",
    "u_fit_engine.u_mac.operand_valid",
    "u_fit_engine.u_mac.product_valid",
    "u_fit_engine.u_mac.select_valid",
    "u_fit_engine.u_solver.state",
    "u_fit_engine.u_solver.done",

    # pose port
    "u_pose_tx.divider",
    "u_pose_tx.count",
    "u_pose_tx.read_pointer",
    "u_pose_tx.write_pointer",
    "u_pose_tx.pose_valid",
    "u_pose_tx.pose_irq",
    "u_pose_tx.irq_set",
]

FLOP_CELL = re.compile(r"sg13g2_(s?dfr\w+|sdfbbp\w+|dl\w+)$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\((.*?)\)\s*(?:,|$)", re.DOTALL)


def plain(name):
    return name.strip().lstrip("\\")


def belongs(name, register):
    return name == register or (name.startswith(register) and name[len(register)] in "[$")


def read_flops(text):
    flops = []
    for match in INSTANCE.finditer(text):
        if FLOP_CELL.match(match.group(1)):
            pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
            flops.append((match.group(2), plain(match.group(2)), pins))
    return flops


def netlist_probes(path):
    with open(path) as handle:
        flops = read_flops(handle.read())
    if not flops:
        sys.exit(f"no flip-flop cells found in {path}")
    probes = []
    missing = []
    for register in CONTROL:
        full = "u_core." + register
        bits = [written for written, name, pins in flops
                if belongs(name, full) or belongs(pins.get("Q", ""), full)]
        if not bits:
            missing.append(full)
            continue
        probes.append((full, "^{" + ", ".join(f"dut.{written} .Q" for written in bits) + "}"))
    if missing:
        sys.exit("no flip-flop in the netlist for " + ", ".join(missing))
    return probes, len(flops)


def rtl_probes():
    return [("u_core." + register, f"^dut.u_core.{register}") for register in CONTROL]


def write_include(probes, path):
    with open(path, "w") as handle:
        handle.write("// Generated by tests/reset_x/probes.py\n")
        handle.write(f"localparam integer PROBES = {len(probes)};\n")
        handle.write("wire [PROBES-1:0] probe;\n")
        handle.write("reg [8*64-1:0] probe_name [0:PROBES-1];\n\n")
        for index, (name, expression) in enumerate(probes):
            handle.write(f"assign probe[{index}] = {expression};\n")
        handle.write("\ninitial begin\n")
        for index, (name, expression) in enumerate(probes):
            handle.write(f"  probe_name[{index}] = \"{name}\";\n")
        handle.write("end\n")


# Ties the reset pin of the named register's first flop inactive, for the case that must fail.
def damage(source, target, register):
    with open(source) as handle:
        text = handle.read()
    full = "u_core." + register
    for match in INSTANCE.finditer(text):
        if not FLOP_CELL.match(match.group(1)):
            continue
        pins = {pin: plain(net) for pin, net in PIN.findall(match.group(3))}
        if belongs(plain(match.group(2)), full) and "RESET_B" in pins:
            body = re.sub(r"\.RESET_B\((.*?)\)", ".RESET_B(1'b1)", match.group(3), count=1, flags=re.DOTALL)
            with open(target, "w") as handle:
                handle.write(text[:match.start(3)] + body + text[match.end(3):])
            print(f"reset of {plain(match.group(2))} tied high (was {pins['RESET_B']})")
            return
    sys.exit(f"no flop with a reset pin found for {full}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    netlist = commands.add_parser("netlist")
    netlist.add_argument("netlist")
    netlist.add_argument("include")
    rtl = commands.add_parser("rtl")
    rtl.add_argument("include")
    fault = commands.add_parser("damage")
    fault.add_argument("netlist")
    fault.add_argument("target")
    fault.add_argument("register")
    arguments = parser.parse_args()

    if arguments.command == "netlist":
        probes, flop_count = netlist_probes(arguments.netlist)
        write_include(probes, arguments.include)
        print(f"{len(probes)} control registers found among {flop_count} flops")
    elif arguments.command == "rtl":
        write_include(rtl_probes(), arguments.include)
    else:
        damage(arguments.netlist, arguments.target, arguments.register)


if __name__ == "__main__":
    main()
