# the SPEF named by CHECK_SPEF, refused when any net of it does not match the
# database, or the placement estimate when none is named
source $::env(PLATFORM_DIR)/setRC.tcl
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne ""} {
    if {![file exists $spef]} {
        error "no SPEF $spef"
    }
    sta::redirect_string_begin
    set failed [catch {read_spef $spef} message]
    set log [sta::redirect_string_end]
    if {$failed || [regexp -line -nocase {^.*(not found|warning|error).*$} $log unmatched]} {
        error "the SPEF does not match the database: [expr {$failed ? $message : $unmatched}]"
    }
    set parasitics "SPEF"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
