`verilator_config
// Slot 3 of the write-back's root order is never filled, so its quarter of the vector stays unread
lint_off -rule UNUSEDSIGNAL -file "*fecrx_bch_row_corrector.sv" -match "*released_by_slot*[127:96]*"
