package kamchatka_sram_fault_pkg;

  // cell faults, on the physical bit of one word
  typedef enum int {
    FAULT_STUCK,
    FAULT_TRANSITION,
    FAULT_ADDRESS,
    FAULT_IDEMPOTENT,
    FAULT_INVERSION
  } fault_kind;

  // address and bit name the victim cell, other_address and other_bit the
  // aggressor of a coupling fault; an address fault sends every access of
  // address to the word of other_address.
  // value: the stuck value, or the value that an idempotent coupling forces.
  // rise: a transition fault that keeps the cell from rising (else from
  // falling), or a coupling that the aggressor's rise triggers (else its fall)
  typedef struct {
    int sram;
    fault_kind kind;
    int address;
    int bit_index;
    int other_address;
    int other_bit;
    bit value;
    bit rise;
  } sram_fault;

  localparam int FAULTS_MAX = 16;

  // the bench bumps the epoch with every new set, and each model then
  // forgets what it knew of its faulty cells
  int fault_count = 0;
  int fault_epoch = 0;
  sram_fault faults [FAULTS_MAX];

endpackage
