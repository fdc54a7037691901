{
  "top": "roscoff_chip",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/scan_mux.sv",
    "rtl/scan_tie.sv",
    "rtl/sram_read_select.sv",
    "rtl/sram_1024x32.sv",
    "rtl/sram_256x64.sv",
    "rtl/acquisition_port.sv",
    "rtl/peak_search.sv",
    "rtl/acquisition_engine.sv",
    "rtl/carrier_loop.sv",
    "rtl/carrier_mixer.sv",
    "rtl/carrier_nco.sv",
    "rtl/code_delay_line.sv",
    "rtl/code_loop.sv",
    "rtl/code_nco.sv",
    "rtl/code_slew.sv",
    "rtl/conv_encoder.sv",
    "rtl/correlator.sv",
    "rtl/dump_serializer.sv",
    "rtl/ranging_code.sv",
    "rtl/correlator_bank.sv",
    "rtl/frame_buffers.sv",
    "rtl/range_counter.sv",
    "rtl/sample_input.sv",
    "rtl/tracking_channel.sv",
    "rtl/ratio_divider.sv",
    "rtl/turnaround.sv",
    "rtl/acs_unit.sv",
    "rtl/acs_array.sv",
    "rtl/branch_metric.sv",
    "rtl/traceback.sv",
    "rtl/viterbi_decoder.sv",
    "rtl/reset_control.sv",
    "rtl/spi_slave.sv",
    "rtl/register_file.sv",
    "rtl/mbist.sv",
    "rtl/roscoff_core.sv",
    "rtl/roscoff_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10,
      "target_ns": 10
    },
    {
      "port": "spi_sclk",
      "period_ns": 100,
      "target_ns": 100
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "roscoff_tb",
    "files": [
      "tb/roscoff_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=acquisition",
      "+test=tracking",
      "+test=decoder",
      "+test=turnaround",
      "+test=range",
      "+test=spi",
      "+test=resets",
      "+test=strobe",
      "+test=bist",
      "+test=framebuf",
      "+test=testmode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/roscoff_model.py",
  "macros": [
    "RM_IHPSG13_1P_1024x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
