# sourced by each layout stage after its database is read; laypnr's own settings only
set_effort high
