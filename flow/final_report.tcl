# Before the final stage's extraction (6_final.spef, which the hand-off
# views read), the kit's cut resistances replace the fitted ones that the
# database carries (flow/make_tech.sh), as in sign-off's extraction.
source $::env(PLATFORM_DIR)/cut_rc.tcl
