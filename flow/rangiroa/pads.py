# Twenty slots a side. North and south run west to east, east and west south
# to north. A name is a pad of the RTL (u_pad_<pin>, a bus bit u_pad_<pin>_<bit>)
# or a supply pad that the floorplan adds; "-" leaves the slot to I/O fillers.
SLOTS = 20

# North slots above corr hold the supplies, the widely spread test pins and
# SPI. Clock and reset sit east of corr, since their nets would otherwise
# cross it to reach the logic below it, and an IOVDD and IOVSS pair closes
# the edge next to the output port.
NORTH = [
    "vdd_n0", "vss_n0", "iovdd_n0", "iovss_n0", "-", "vdd_n1", "vss_n1", "test_mode",
    "scan_en", "spi_sclk", "spi_cs_n", "spi_mosi", "spi_miso", "irq", "bist_done", "bist_fail",
    "clk", "rst_n", "iovdd_n1", "iovss_n1",
]

EAST = [
    "out_data_0", "out_data_1", "out_data_2", "out_data_3", "out_data_4", "out_data_5",
    "out_data_6", "out_data_7", "out_data_8", "iovss_e0", "out_data_9", "out_data_10",
    "out_data_11", "out_data_12", "out_data_13", "out_data_14", "out_data_15", "out_valid",
    "out_frame", "out_clk",
]

SOUTH = [
    "adc_q_0", "adc_q_1", "adc_q_2", "adc_q_3", "adc_q_4", "adc_q_5", "adc_q_6", "adc_q_7",
    "adc_q_8", "adc_q_9", "adc_q_10", "adc_q_11", "-", "vdd_s0", "vss_s0", "vdd_s1",
    "vss_s1", "iovdd_s0", "iovss_s0", "iovdd_s1",
]

WEST = [
    "adc_clk", "adc_i_0", "adc_i_1", "adc_i_2", "adc_i_3", "adc_i_4", "adc_i_5", "adc_i_6",
    "adc_i_7", "adc_i_8", "adc_i_9", "adc_i_10", "adc_i_11", "-", "vdd_w0", "vss_w0",
    "vdd_w1", "vss_w1", "-", "-",
]

# The ADC pads are packed from the corner beside the notch; the other slots
# of those sides share the rest of the side evenly.
PACKED = {"west": 13, "south": 12}
PACKED_PITCH = 85.0

SUPPLY_MASTERS = {
    "vdd": "sg13g2_IOPadVdd",
    "vss": "sg13g2_IOPadVss",
    "iovdd": "sg13g2_IOPadIOVdd",
    "iovss": "sg13g2_IOPadIOVss",
}

SIDES = {"north": NORTH, "east": EAST, "south": SOUTH, "west": WEST}
