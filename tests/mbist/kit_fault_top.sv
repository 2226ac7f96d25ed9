// ============================================================================
// kit_fault_top.sv
// Chip testbench with stuck-at cells forced into kit SRAM models
// ============================================================================

`timescale 1ns/1ps

module kit_fault_top;

rbc_tb u_tb ();

// ----------------------------------------------------------------------------
// Stuck-at cells
// ----------------------------------------------------------------------------

// The bench plants faults in its rbc_fault package. Here each stuck-at fault
// is written into the kit model's storage at every falling edge of core_clk,
// so that every MBIST read on a rising edge finds the stuck value.
task automatic stick(string site, int address, int bit_index, bit value);
  case (site)
    "u_stage_host_wr.":
      u_tb.dut.u_core.u_stage_host_wr.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_stage_host_rd.":
      u_tb.dut.u_core.u_stage_host_rd.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_stage_m0.":
      u_tb.dut.u_core.u_stage_m0.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_stage_m1.":
      u_tb.dut.u_core.u_stage_m1.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_stage_m2.":
      u_tb.dut.u_core.u_stage_m2.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_stage_m3.":
      u_tb.dut.u_core.u_stage_m3.u_sram.i_SRAM_2P_behavioral_bm_bist.mem_arr[address][bit_index] = value;
    "u_window0.":
      u_tb.dut.u_core.u_xor_unit.u_window0.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
    "u_window1.":
      u_tb.dut.u_core.u_xor_unit.u_window1.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
    "u_map_ram.":
      u_tb.dut.u_core.u_region_map.u_map_ram.u_sram.i_SRAM_1P_behavioral_bm_bist.memory[address][bit_index] = value;
    default:
      rbc_model::fail($sformatf("no kit SRAM at %s", site));
  endcase
endtask

always @(negedge u_tb.core_clk)
  foreach (rbc_fault::faults[i])
    if (rbc_fault::faults[i].kind == rbc_fault::FAULT_STUCK)
      stick(rbc_fault::faults[i].site, rbc_fault::faults[i].address, rbc_fault::faults[i].bit_index,
            rbc_fault::faults[i].value);
    else
      rbc_model::fail("the kit models take stuck-at faults only");

endmodule
