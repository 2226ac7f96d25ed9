// ============================================================================
// rbc_fault.sv
// SRAM faults and start contents of the macro models
// ============================================================================

package rbc_fault;

  typedef enum int {FAULT_STUCK, FAULT_COUPLING} fault_kind_t;

  // A stuck-at bit reads as value through its port. A coupling fault sets
  // the victim bit when a write through its port raises the same bit of the
  // aggressor word.
  typedef struct {
    string       site;
    bit          port_b;
    fault_kind_t kind;
    int          address;
    int          aggressor;
    int          bit_index;
    bit          value;
  } fault_t;

  fault_t faults[$];

  // Models compare this with their own copy at every access, so a change
  // reaches them at once.
  int epoch = 0;

  // Accesses that a planted fault has changed
  int hits = 0;

  // Start contents of each model's array by instance name, so that a run
  // can pick words that a missed clear would leave set
  bit [63:0] start_words [string][256];

  function automatic bit holds(string name, string part);
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit [63:0] start_word(string site, int address);
    foreach (start_words[name])
      if (holds(name, site))
        return start_words[name][address];
    return '0;
  endfunction

  function automatic void plant(fault_t fault);
    faults.push_back(fault);
    epoch++;
  endfunction

  function automatic void remove_all();
    faults.delete();
    epoch++;
  endfunction

  function automatic string describe(fault_t fault);
    if (fault.kind == FAULT_STUCK)
      return $sformatf("stuck-at-%0d, word 0x%02h bit %0d", fault.value, fault.address,
                       fault.bit_index);
    return $sformatf("coupling, write 0 to 1 at 0x%02h sets 0x%02h bit %0d", fault.aggressor,
                     fault.address, fault.bit_index);
  endfunction

endpackage
