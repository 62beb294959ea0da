# The total of the table's first instance made unreadable
2s/[^\t]*$/n\/a/
