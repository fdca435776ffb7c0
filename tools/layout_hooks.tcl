# LAYPNR HOOKS

# The flow calls these by name through layout_hook, and they are sourced by every
# layout script, so they define procs only.

# Repairs also cure nets that neighbours could throw (crosstalk), which no limit of
# ours asks for. On another top that took 17,000 buffers and overflowed routing.
proc hook_before_repair {} {
    set_signoff_parts -noise_cures 0
}
