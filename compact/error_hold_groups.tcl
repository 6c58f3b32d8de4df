# Endpoint groups that release 1.4's change adds, under their RTL names in a build synthesized from its sources
lappend groups ub_commit_write "update buffer, commit write (C2 commit)" {{^u_ub\.c2_commit_q(\$\S*)?/D$}}
lappend groups ub_select "update buffer, commit select" {{^u_ub\.c2_entry_q\[\d+\](\$\S*)?/D$}}
