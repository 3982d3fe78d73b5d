`verilator_config
// Domain resets are also sampled, through synchronizers, in the domains that
// have to see them, so they are flopped both ways on purpose.
lint_off -rule SYNCASYNCNET -file "*rtl/shell/armidale_top.v"
lint_off -rule SYNCASYNCNET -file "*rtl/common/domain_reset.v"
lint_off -rule SYNCASYNCNET -file "*rtl/common/reset_branch.v"
