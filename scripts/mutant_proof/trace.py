# Counterexample trace of a mutant proof
import collections
import re
import sys


def read_aiger(path):
    data = open(path, 'rb').read()
    end = data.index(b'\n')
    _, _, inputs, latches, outputs, ands = data[:end].split()[:6]
    inputs, latches, outputs, ands = int(inputs), int(latches), int(outputs), int(ands)
    position = end + 1

    def line():
        nonlocal position
        end = data.index(b'\n', position)
        text = data[position:end]
        position = end + 1
        return text

    def delta():
        nonlocal position
        value = 0
        shift = 0
        while True:
            byte = data[position]
            position += 1
            value |= (byte & 0x7f) << shift
            shift += 7
            if not byte & 0x80:
                return value

    latch_list = []
    for _ in range(latches):
        fields = line().split()
        latch_list.append((int(fields[0]), int(fields[1]) if len(fields) > 1 else 0))
    output_list = [int(line()) for _ in range(outputs)]
    gates = []
    for index in range(ands):
        left = 2 * (inputs + latches + index + 1)
        first = left - delta()
        second = first - delta()
        gates.append((left, first, second))
    return inputs, latch_list, output_list, gates


def simulate(path, steps):
    inputs, latches, outputs, gates = read_aiger(path)
    state = [init for _, init in latches]
    trace = []
    for step in steps:
        value = {0: 0}
        for index in range(inputs):
            value[2 * (index + 1)] = step.get(index, 0)
        for index in range(len(latches)):
            value[2 * (inputs + index + 1)] = state[index]

        def literal(number):
            return value[number & ~1] ^ (number & 1)

        for left, first, second in gates:
            value[left] = literal(first) & literal(second)
        trace.append([literal(number) for number in outputs])
        state = [literal(number) for number, _ in latches]
    return trace


def words(bits, names):
    result = collections.OrderedDict()
    for index, (name, bit) in names.items():
        result[name] = result.get(name, 0) | (bits[index] << bit)
    return result


cex, golden, mutant, map_file = sys.argv[1:5]

# Read the failing input sequence
steps = collections.defaultdict(dict)
for text in open(cex):
    match = re.match(r'pi(\d+)@(\d+)=(\d)', text)
    if match:
        steps[int(match.group(2))][int(match.group(1))] = int(match.group(3))
steps = [steps[index] for index in sorted(steps)]

input_names = {}
output_names = {}
widths = collections.Counter()
for text in open(map_file):
    kind, index, bit, name = text.split()[:4]
    if kind == 'input':
        input_names[int(index)] = (name, int(bit))
        widths[name] += 1
    elif kind == 'output':
        output_names[int(index)] = (name, int(bit))

# Print the inputs of up to 16 bits at every step (hexadecimal), then the outputs that part
golden_trace = simulate(golden, steps)
mutant_trace = simulate(mutant, steps)
scalars = [name for name, width in widths.items() if width <= 16]
print('trace: step ' + ' '.join(scalars))
for number, step in enumerate(steps):
    bits = [step.get(index, 0) for index in range(len(input_names))]
    values = words(bits, input_names)
    print(f'trace: {number:4d} ' + ' '.join(f'{values[name]:>{len(name)}x}' for name in scalars))
for number, (golden_bits, mutant_bits) in enumerate(zip(golden_trace, mutant_trace)):
    if golden_bits != mutant_bits:
        golden_words = words(golden_bits, output_names)
        mutant_words = words(mutant_bits, output_names)
        for name in golden_words:
            if golden_words[name] != mutant_words[name]:
                print(f'trace: step {number}: {name} is {golden_words[name]:#x} in the RTL and '
                      f'{mutant_words[name]:#x} in the mutant')
        break
