`verilator_config
// Domain resets are also sampled, through synchronizers, in the domains that
// have to see them, so they are flopped both ways on purpose.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/armidale_top.v"
lint_off -rule SYNCASYNCNET -file "*rtl/common/domain_reset.v"
lint_off -rule SYNCASYNCNET -file "*rtl/common/reset_branch.v"
// The transmitters' enable output is no longer used by the lane scheduler,
// which holds every client's range whether enabled or not. The port stays,
// because the transmitter is checked against the release 1.0 copy port by port.
lint_off -rule UNUSEDSIGNAL -file "*rtl/tx/tx_core.v" -match "*client_enable*"
