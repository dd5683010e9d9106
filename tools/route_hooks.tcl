# hooks that the ECO stage calls where the router has a command of its own
proc mend_route {} {
    finish_route
}
