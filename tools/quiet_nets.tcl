# Hook before global routing of the top: cell bar, and no buffers against crosstalk
#
# laypnr's repair buffers nets into and over blocks against crosstalk, which no limit of the
# constraints asks for. At the top that took some 4,500 buffers in 4,400 nets, so it is turned
# off; the setting stays in the database for the later stages.

source $::env(TOP_FLOW_SCRIPTS)/dont_use.tcl
set_signoff_parts -noise_cures 0
